# Floorplan targets check

source [file join [file dirname [info script]] .. flow treehopper_sq settings.tcl]

# Targets of the specification's floorplan
set target_percent 62.0
set utilization_tolerance 2.0
set target_aspect 1.4
set aspect_tolerance 0.01
set target_keepout 25.0
set target_keepout_layers {M1 M2 M3 M4 M5}
set target_top_layer M7
set target_edges {
  rn_ top cm_ top fl_ top
  ld_ left sa_ left sd_ left
  dc_ bottom
  rp_ right scan_ right test_ right
}

set failures 0
proc report {name ok detail} {
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr ::failures
  }
}

# Read a DEF into a database of its own
proc load_def {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { odb::read_lef $db $lef }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} { error "cannot load $path" }
  puts "check_floorplan: read $path"
  return [$chip getBlock]
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# Utilization as sign-off counts it: cells, taps and macros over the core
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $area / (double([$core dx]) * [$core dy])}
}

# Index of a metal layer, M1 as 1
proc metal_index {name} {
  if {![regexp {^M([0-9]+)$} $name -> index]} { return 99 }
  return $index
}

if {[catch {
  set floorplan [load_def $::env(FLOORPLAN_DEF)]
  set placed [load_def $::env(PLACED_DEF)]
} message]} {
  puts "check_floorplan: FAIL inputs: $message"
  exit 1
}

# Utilization at the floorplan, and as placed
set percent [utilization $floorplan]
report utilization [expr {abs($percent - $target_percent) <= $utilization_tolerance}] \
  "[format %.2f $percent]% at the floorplan, target $target_percent +/- $utilization_tolerance; [format %.2f [utilization $placed]]% as placed"
set die [$placed getDieArea]
set die_size [format {%.3f x %.3f} [microns $placed [$die dx]] [microns $placed [$die dy]]]
set frozen_size [format {%.3f x %.3f} $die_width $die_height]
report outline [expr {$die_size eq $frozen_size}] "die $die_size um, frozen at $frozen_size um"

# Aspect ratio of die and core
foreach {label box} [list die [$placed getDieArea] core [$placed getCoreArea]] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  report ${label}_aspect [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}] \
    "[format %.3f [microns $placed [$box dx]]] x [format %.3f [microns $placed [$box dy]]] um, [format %.4f $aspect]:1"
}

# Keep-out at the southeast corner of the die
set die [$placed getDieArea]
set units [$placed getDbUnitsPerMicron]
set keepout_left [expr {[$die xMax] - round($target_keepout * $units)}]
set keepout_top [expr {[$die yMin] + round($target_keepout * $units)}]
set keepout_right [$die xMax]
set keepout_bottom [$die yMin]
foreach {label block} [list floorplan $floorplan placed $placed] {
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keepout_left && [$box yMin] < $keepout_top} { lappend inside [$inst getName] }
  }
  report keepout_cells_$label [expr {[llength $inside] == 0}] \
    "[llength $inside] instances in the ${target_keepout} um corner [join [lrange $inside 0 4]]"
}
foreach layer $target_keepout_layers {
  set covered 0
  foreach obstruction [$placed getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} continue
    if {[$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom && [$box xMax] >= $keepout_right && [$box yMax] >= $keepout_top} {
      set covered 1
    }
  }
  report keepout_blockage_$layer $covered "routing blockage over the corner"
}
set wires {}
foreach net [$placed getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $target_keepout_layers} continue
      if {[$box xMax] > $keepout_left && [$box yMin] < $keepout_top} { dict incr wires $layer }
    }
  }
}
report keepout_grid [expr {[dict size $wires] == 0}] "supply wires on M1 to M5 in the corner: [expr {[dict size $wires] ? $wires : {none}}]"

# Pins on the edges of their interfaces
set misplaced {}
set counted {}
foreach bterm [$placed getBTerms] {
  set name [$bterm getName]
  set edge ""
  foreach {prefix wanted} $target_edges {
    if {[string match $prefix* $name]} { set edge $wanted }
  }
  if {$edge eq ""} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set on [dict create \
        left [expr {[$box xMin] <= [$die xMin]}] right [expr {[$box xMax] >= [$die xMax]}] \
        bottom [expr {[$box yMin] <= [$die yMin]}] top [expr {[$box yMax] >= [$die yMax]}]]
      if {![dict get $on $edge]} { lappend misplaced $name }
      if {[metal_index [[$box getTechLayer] getName]] > [metal_index $target_top_layer]} { lappend misplaced $name }
      dict for {side there} $on {
        if {$there} { dict incr counted $side }
      }
    }
  }
}
report pin_edges [expr {[llength $misplaced] == 0}] \
  "pins per edge $counted, [llength $misplaced] off their edge or above $target_top_layer [join [lrange $misplaced 0 4]]"

# Macro orientation: data macros R0, SSIT banks in R0 and MY pairs
set data_orients {}
set ssit {}
foreach inst [$placed getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend data_orients [$inst getOrient] }
    fakeregfile_128x64 { lappend ssit [list [[$inst getBBox] xMin] [$inst getOrient] [[$inst getBBox] xMax]] }
  }
}
report data_macros [expr {[llength $data_orients] == 6 && [lsort -unique $data_orients] eq "R0"}] \
  "[llength $data_orients] fakeregfile_64x64, orientations [lsort -unique $data_orients]"
set ssit [lsort -integer -index 0 $ssit]
set pairs_ok [expr {[llength $ssit] == 16}]
for {set index 0} {$index + 1 < [llength $ssit]} {incr index 2} {
  lassign [lindex $ssit $index] left_x left_orient left_end
  lassign [lindex $ssit [expr {$index + 1}]] right_x right_orient
  if {$left_orient ne "R0" || $right_orient ne "MY" || $right_x != $left_end} { set pairs_ok 0 }
}
report ssit_macros $pairs_ok "[llength $ssit] fakeregfile_128x64 in back-to-back R0 and MY pairs, west to east"

# Routing layers: the flow's settings and any wire in the placed design
set highest [metal_index [lindex [split $signal_layers -] end]]
set clock_highest [metal_index [lindex [split $clock_layers -] end]]
report layer_settings [expr {$highest <= [metal_index $target_top_layer] && $clock_highest <= [metal_index $target_top_layer]}] \
  "signals on $signal_layers, clocks on $clock_layers"
set high_layers {}
set def [open $::env(PLACED_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {!$in_nets} continue
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) +(\S+)} $line] {
    if {[metal_index $layer] > [metal_index $target_top_layer]} { dict incr high_layers $layer }
  }
}
close $def
report signal_layers [expr {[dict size $high_layers] == 0}] \
  "signal wires above $target_top_layer: [expr {[dict size $high_layers] ? $high_layers : {none}}]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
