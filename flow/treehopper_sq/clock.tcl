# Treehopper-SQ clock trees

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
read_corner_views
read_db [file join $out_dir place.odb]
read_sdc $flow_sdc
drop_mux_gating_checks
source [file join $platform_dir setRC.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
puts "flow: opened place at the slow and fast corners"

# Estimate clock wires on the middle clock layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the trees of clk, rp_clk and test_clk. The four group gates and the
# functional gates below them are balanced with every register, and the
# macro clock pins are sinks of the subtree that their group gate drives.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_tree_slew
file mkdir [file join $out_dir reports]
report_cts -out_file [file join $out_dir reports cts.tree.txt]

# Read the constraints again on the built tree, so that the port budgets
# count from the mean arrival and not from the clock source
read_tree_sdc $flow_sdc
drop_mux_gating_checks
estimate_parasitics -placement

# Report the arrival of each macro clock pin against the registers of clk
lassign [lindex [cts::measure -by_clock] [lsearch -index 0 [cts::measure -by_clock] clk]] - first last
puts "flow: clk registers arrive [format %.1f $first] to [format %.1f $last] ps"
set macro_report [open [file join $out_dir reports cts.macros.txt] w]
set outside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term {rclk wclk} {
    set pin [get_pins [$inst getName]/$term]
    with_output_to_variable text [list report_arrival -scene slow -digits 1 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "flow: no clk arrival at [get_full_name $pin]"
    }
    puts $macro_report "[get_full_name $pin] $early $late"
    if {$early < $first - $clock_max_skew || $late > $last + $clock_max_skew} {
      puts "flow: [get_full_name $pin] arrives at $early to $late ps, outside the registers' range"
      incr outside
    }
  }
}
close $macro_report
if {$outside} { error "flow: $outside macro clock pins are not balanced with the registers" }
puts "flow: every macro clock pin lies within the registers' range"
report_corners cts_tree

# Give every input that misses hold a hold buffer as its port buffer. The
# budgets count from the early arrival at the reference register, and its
# capture from the late arrival at the port register, with no common-path
# credit between them, so each port register misses hold by about 30 ps at
# the fast corner. The port buffer then serves as the first delay cell. A
# swap that breaks the slew aim goes back.
set port_swaps {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk rp_clk test_clk}} continue
  set sinks [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $sinks] != 1} continue
  set buffer [get_cells -of_objects $sinks]
  set master [get_property [get_lib_cells -of_objects $buffer] name]
  if {![regexp {^BUF} $master]} continue
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  if {[get_property $output slack_min] >= 0 || [get_property $output slack_max] < $port_hold_setup_slack} continue
  replace_cell [get_full_name $buffer] $port_hold_buffer
  lappend port_swaps [list $buffer $master $output]
}
estimate_parasitics -placement
set reverted 0
foreach swap $port_swaps {
  lassign $swap buffer master output
  set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
  if {$slew > $port_hold_slew} {
    replace_cell [get_full_name $buffer] $master
    incr reverted
  }
}
estimate_parasitics -placement
puts "flow: [expr {[llength $port_swaps] - $reverted}] port buffers made hold buffers, $reverted put back for slew"

# Repair setup, then hold at both corners, the macro inputs included
repair_timing -setup -setup_margin $setup_margin
repair_hold [dict get $hold_margins cts]

# Legalize
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -scenes slow > [file join $out_dir reports cts.skew.txt]
report_clock_skew -hold -scenes fast >> [file join $out_dir reports cts.skew.txt]
report_corners cts
save_stage cts
