# Treehopper-SQ routed ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
open_stage_corners route
read_spef [file join $out_dir route.spef]
set block [ord::get_db_block]
report_corners eco_before

# Keep the routed design as it is if it meets timing and the slew limits
set misses 0
foreach corner {slow fast} {
  foreach side {max min} {
    if {[worst_slack_in $corner $side] < 0} { incr misses }
  }
}
set slew_misses [sta::max_slew_violation_count]
puts "flow: eco_before $slew_misses pins over their slew limit"
if {!$misses && !$slew_misses} {
  puts "flow: route meets setup, hold and slew at both corners, nothing to change"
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
# the other cells stay locked through legalization.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
if {$violations || $antennas || $faults || $slew_misses} {
  error "flow: the ECO left $violations router violations, $antennas antenna violations, $faults wiring faults and $slew_misses slew misses"
}
