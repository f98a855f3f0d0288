# Treehopper-SQ routed ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
open_stage_corners route
read_spef [file join $out_dir route.spef]
set block [ord::get_db_block]
report_corners eco_before

# Find the buffers that drive a clock pin over the flow's clock slew limit.
# Sign-off holds clock pins to 60 ps at the typical corner, which is not
# loaded here. On the clock leaves the slow corner reads about 1.22 times
# the typical slew (74.4 against 61.1 ps at the worst pin of one layout), so
# the limit at the slow corner stands at 66 ps.
proc slow_clock_drivers {} {
  set drivers {}
  foreach pin [get_pins -hierarchical {*/CLK */rclk */wclk}] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::clock_slew_limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { error "flow: clock pin [get_full_name $pin] has no single driver" }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [format %.1f $slew]
  }
  return $drivers
}
set clock_slow [slow_clock_drivers]
puts "flow: eco_before [dict size $clock_slow] clock nets over $clock_slew_limit ps at the slow corner"

# Repair the macros' inputs to hold with a further margin, as hold
# uncertainty on their clock pins for this session's checks only. The
# reports and the saved stage keep the constraints' uncertainty.
set macro_clock_pins [get_pins -hierarchical {*/rclk */wclk}]
if {[llength $macro_clock_pins] != 44} {
  error "flow: found [llength $macro_clock_pins] macro clock pins, not 44"
}
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
puts "flow: eco_before hold WNS [format %.1f [worst_slack_in fast min]] ps at the fast corner with $macro_hold_uncertainty ps of hold uncertainty at the macros"

# Keep the routed design as it is if it meets timing and the slew limits
set misses [dict size $clock_slow]
foreach corner {slow fast} {
  if {[worst_slack_in $corner max] < 0} { incr misses }
  if {[worst_slack_in $corner min] < [dict get $hold_margins eco]} { incr misses }
}
set slew_misses [sta::max_slew_violation_count]
puts "flow: eco_before $slew_misses pins over their slew limit"
if {!$misses && !$slew_misses} {
  puts "flow: route meets setup, the hold margin and slew at both corners, nothing to change"
  save_stage eco
  file copy -force [file join $out_dir route.spef] [file join $out_dir eco.spef]
  exit 0
}

# Note every cell's master and place, so that the touched nets can be found
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires. Only new and resized cells move, because
# the other cells stay locked through legalization. A clock buffer over the
# clock slew limit takes the next size of its family first.
remove_fillers
global_route -start_incremental
dict for {name slew} $clock_slow {
  set inst [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^BUFx(\d+)f?(_ASAP7_75t_\w+)$} $master -> size suffix]} {
    error "flow: clock net of $name ($master) over the clock slew limit, and no larger buffer is known"
  }
  set larger ""
  foreach step $eco_clock_buffers {
    regexp {^BUFx(\d+)} $step -> step_size
    if {$step_size > $size} {
      set larger $step$suffix
      break
    }
  }
  if {$larger eq "" || ![replace_cell $name $larger]} {
    error "flow: clock buffer $name ($master, $slew ps) could not be made larger"
  }
  puts "flow: clock buffer $name $master to $larger ($slew ps at the slow corner)"
}
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold [dict get $hold_margins eco]
unset_clock_uncertainty -hold $macro_clock_pins
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Destroy the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "flow: [dict size $touched] nets touched by the ECO"

# Route the touched nets again and fill the rows
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc [file join $out_dir reports eco.drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file [file join $out_dir reports eco.antenna.txt]]
set faults [check_wiring]
puts "flow: $violations router violations, $antennas antenna violations, $faults wiring faults"

save_stage eco
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out_dir eco.spef]
report_corners eco
set slew_misses [sta::max_slew_violation_count]
puts "flow: eco $slew_misses pins over their slew limit"
set clock_misses [dict size [slow_clock_drivers]]
puts "flow: eco $clock_misses clock nets over $clock_slew_limit ps at the slow corner"
if {$violations || $antennas || $faults || $slew_misses || $clock_misses} {
  error "flow: the ECO left $violations router violations, $antennas antenna violations, $faults wiring faults, $slew_misses slew misses and $clock_misses clock nets over the clock slew limit"
}
