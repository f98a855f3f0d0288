# Treehopper-SQ routing

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
open_stage_corners cts
set report_dir [file join $out_dir reports]

# Count the gcell edges that the congestion report lists
proc crowded_edges {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Route globally on M2 to M7, with M1 for pin access. Overflow of the real
# capacity stops global_route with an error. Edges over the reserve that the
# adjustment keeps are reported.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set congestion_file [file join $report_dir route_global.congestion.rpt]
global_route -congestion_report_file $congestion_file -verbose
puts "flow: route_global [crowded_edges $congestion_file] gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
report_corners route_global

# Repair on the global routes and reroute what moved
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold [dict get $hold_margins route]
detailed_placement
check_placement
set congestion_file [file join $report_dir route_repaired.congestion.rpt]
global_route -end_incremental -congestion_report_file $congestion_file
puts "flow: route_repaired [crowded_edges $congestion_file] gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
report_corners route_repaired

# Repair once more where setup is still missed. The first repair's moves
# reroute nets that it timed on their old routes, and a few endpoints can
# come out tens of ps short.
if {[worst_slack_in slow max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_hold [dict get $hold_margins route]
  detailed_placement
  check_placement
  set congestion_file [file join $report_dir route_repaired_again.congestion.rpt]
  global_route -end_incremental -congestion_report_file $congestion_file
  puts "flow: route_repaired_again [crowded_edges $congestion_file] gcell edges over the adjusted capacity"
  estimate_parasitics -global_routing
  report_corners route_repaired_again
}

# Stop here unless setup is nearly met, because detailed routing does not
# recover a far miss
set wns [worst_slack_in slow max]
if {$wns < -$route_max_setup_miss} {
  error "flow: setup WNS [format %.1f $wns] ps at global route, detailed routing not started"
}

# Check antennas. The kit's LEF has no antenna rules and no diode cell, so
# a violation here means the rules were changed and the stage stops.
set antennas [check_antennas -report_file [file join $report_dir route_global.antenna.txt]]
if {$antennas} { error "flow: $antennas antenna violations at global route" }

# Fill the rows with decap cells where they fit and filler cells elsewhere,
# before detailed routing so that the router sees their rails
filler_placement $fill_cells
global_connect
check_placement
save_stage route_global

# Route in detail
detailed_route -output_drc [file join $report_dir route.drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $violations router violations"
set antennas [check_antennas -report_file [file join $report_dir route.antenna.txt]]
puts "flow: $antennas antenna violations"
set faults [check_wiring]
puts "flow: $faults wiring faults"

# Save before extraction, which drops the router's patches, and stop on an
# unclean route, which extraction refuses
save_stage route
if {$violations || $antennas || $faults} {
  error "flow: route left $violations router violations, $antennas antenna violations and $faults wiring faults"
}

# Time on extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out_dir route.spef]
report_corners route
