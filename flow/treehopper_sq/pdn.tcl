# Treehopper-SQ power grid

source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

# Read the die and core outlines
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

# Join the supply pins of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the bump sites on one grid at the bump pitch from the origin, with
# VDD and VSS on alternating sites, and keep those whose pads lie wholly on
# the die. Every two bumps are then a full pitch apart, and same-rail bumps
# a diagonal apart.
set half_pad [expr {$bump_pad / 2}]
lassign $bump_origin first_x first_y
set bumps {}
set columns 0
for {set x $first_x} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
  set rows 0
  for {set y $first_y} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    set net [expr {($columns + $rows) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net $x $y]
    incr rows
  }
  incr columns
}
puts "pdn: [llength $bumps] bumps, $columns columns and $rows rows at $bump_pitch um from ([format %.3f $first_x], [format %.3f $first_y])"

# Build the core grid: rails on M1 and M2, straps on M5 to M7, and the
# VDD and VSS mesh on M8 and M9 that the bumps feed
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join the layers. The cut pitches on M6 to M7 and M8 to M9 keep the kit's
# cut spacing, which the default via arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give the macros denser straps on M5 to M7 of their own, joined to their
# M4 supply pins and to the M8 mesh
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0 -starts_with POWER
foreach {layer width spacing pitch offset} $macro_straps {
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Check that each supply net is one connected grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Write the feed points of each bump for the sign-off power sources. A bump
# feeds every M9 stripe of its net under its pad, at points 2 um apart along
# the stripe's centre line.
set points {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net x y
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set left [expr {double([$box xMin]) / $units}]
      set right [expr {double([$box xMax]) / $units}]
      set bottom [expr {max(double([$box yMin]) / $units, $y - $half_pad)}]
      set top [expr {min(double([$box yMax]) / $units, $y + $half_pad)}]
      if {$right < $x - $half_pad || $left > $x + $half_pad || $top <= $bottom} continue
      for {set point $bottom} {$point <= $top} {set point [expr {$point + 2.0}]} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point]
      }
    }
  }
}
set bump_file [open [file join $out_dir bumps.toml] w]
puts $bump_file "# Supply bumps of treehopper_sq, each on a $bump_pad um pad"
puts $bump_file "# Written by the power grid stage, flow/treehopper_sq/pdn.tcl, and committed as signoff/bumps.toml"
foreach bump $bumps {
  lassign $bump net x y
  puts $bump_file [format "# %s bump at %.3f, %.3f" $net $x $y]
}
puts $bump_file "\[power\]"
foreach net {VDD VSS} {
  puts $bump_file "sources.$net = \[[join [dict get $points $net] {, }]\]"
  puts "pdn: $net fed at [llength [dict get $points $net]] points"
  if {![llength [dict get $points $net]]} { error "pdn: no M9 stripe of $net lies under its bumps" }
}
close $bump_file

save_stage pdn
