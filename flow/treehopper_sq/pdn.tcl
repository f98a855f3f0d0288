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

# Lay the bump sites on one grid at the bump pitch from an origin, with
# VDD and VSS on alternating sites, and keep those whose pads lie wholly on
# the die. Every two bumps are then a full pitch apart, and same-rail bumps
# a diagonal apart.
set half_pad [expr {$bump_pad / 2}]
proc bump_sites {origin} {
  lassign $origin first_x first_y
  set bumps {}
  set columns 0
  for {set x $first_x} {$x + $::half_pad <= $::die_width} {set x [expr {$x + $::bump_pitch}]} {
    set rows 0
    for {set y $first_y} {$y + $::half_pad <= $::die_height} {set y [expr {$y + $::bump_pitch}]} {
      set net [expr {($columns + $rows) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net $x $y]
      incr rows
    }
    incr columns
  }
  puts "pdn: [llength $bumps] bumps, $columns columns and $rows rows at $::bump_pitch um from ([format %.3f $first_x], [format %.3f $first_y])"
  return $bumps
}
set bumps [bump_sites $bump_origin]
set worst_bumps [bump_sites $worst_bump_origin]

# Build the core grid: rails on M1 and M2, straps on M5 to M7, and the
# VDD and VSS mesh on M8 and M9 that the bumps feed
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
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

# Find the M9 stripes of a bump's net whose centre lines lie under its pad,
# as boxes in microns cut to the pad's height, so that no feed point falls
# outside the pad
proc pad_stripes {bump} {
  lassign $bump net x y
  set units [$::block getDbUnitsPerMicron]
  set boxes {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set left [expr {double([$box xMin]) / $units}]
      set right [expr {double([$box xMax]) / $units}]
      set bottom [expr {max(double([$box yMin]) / $units, $y - $::half_pad)}]
      set top [expr {min(double([$box yMax]) / $units, $y + $::half_pad)}]
      set centre [expr {($left + $right) / 2}]
      if {$centre < $x - $::half_pad || $centre > $x + $::half_pad || $top <= $bottom} continue
      lappend boxes [list $left $bottom $right $top]
    }
  }
  return $boxes
}

# Write the feed points of each bump for the sign-off power sources. A bump
# feeds every M9 stripe of its net under its pad, at points 2 um apart
# along the stripe's centre line. A pad over fewer than two such stripes
# stops the stage.
proc write_bumps {path bumps} {
  set points {VDD {} VSS {}}
  foreach bump $bumps {
    set boxes [pad_stripes $bump]
    if {[llength $boxes] < 2} {
      error "pdn: [llength $boxes] M9 stripes of [lindex $bump 0] under the pad at [lrange $bump 1 2]"
    }
    foreach box $boxes {
      lassign $box left bottom right top
      for {set point $bottom} {$point <= $top} {set point [expr {$point + 2.0}]} {
        dict lappend points [lindex $bump 0] [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point]
      }
    }
  }
  set file [open $path w]
  puts $file "# Supply bumps of treehopper_sq, each on a $::bump_pad um pad"
  puts $file "# Written by the power grid stage, flow/treehopper_sq/pdn.tcl, and committed as signoff/[file tail $path]"
  foreach bump $bumps {
    lassign $bump net x y
    puts $file [format "# %s bump at %.3f, %.3f" $net $x $y]
  }
  puts $file "\[power\]"
  foreach net {VDD VSS} {
    puts $file "sources.$net = \[[join [dict get $points $net] {, }]\]"
    puts "pdn: [file tail $path]: $net fed at [llength [dict get $points $net]] points"
  }
  close $file
}
write_bumps [file join $out_dir bumps.toml] $bumps
write_bumps [file join $out_dir bumps_worst.toml] $worst_bumps

# Make the supply pins of the abstract the M9 stripes under each pad
set units [$block getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} { set term [odb::dbBTerm_create [$block findNet $net] $net] }
  $term setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
}
set pin_count 0
foreach bump $bumps {
  set pin [odb::dbBPin_create [$block findBTerm [lindex $bump 0]]]
  foreach box [pad_stripes $bump] {
    lassign [lmap value $box { expr {round($value * $units)} }] left bottom right top
    odb::dbBox_create $pin $m9 $left $bottom $right $top
  }
  $pin setPlacementStatus FIRM
  incr pin_count
}
puts "pdn: $pin_count pad pins on M9"

# Check that each supply net is one connected grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
