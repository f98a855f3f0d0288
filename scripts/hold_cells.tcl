# Hold-cell slack and delay at one corner

source [file join [file dirname [info script]] .. flow treehopper_sq setup.tcl]
source [file join $flow_dir corners.tcl]
set corner $::env(HOLD_CORNER)
set constraints $::env(HOLD_CONSTRAINTS)
set table [file normalize $::env(HOLD_TABLE)]
set stage final
if {[info exists ::env(HOLD_STAGE)]} { set stage $::env(HOLD_STAGE) }
set started [clock seconds]

# Remove the tables of an earlier run, so that a session that stops leaves none
file delete $table [file rootname $table].clocks.csv [file rootname $table].ends.csv

# Keep to four threads, since up to three sessions run side by side
set_thread_count 4

# Load a routed stage at one corner, the final one by default
read_one_corner $corner
read_db [file join $out_dir $stage.odb]
puts "hold_cells: $stage at $corner loaded in [expr {[clock seconds] - $started}] s"

# Read the constraints. The flow SDC is read either once on the built tree,
# as the routing and ECO stages do, or first as a plain SDC and then on the
# tree, as the clock stage did. The second reading keeps the delays that only
# -add_delay commands gave in the first (scan_in on clk, and scan_in, scan_en
# and test_mode on test_clk), and these count from the clock source. The
# functional ports' delays are set again without -add_delay, which replaces
# those of the first reading.
switch $constraints {
  func - capture - shift {
    read_tree_sdc [file normalize [file join constraints $constraints.sdc]]
  }
  flow {
    read_tree_sdc $flow_sdc
    drop_mux_gating_checks
  }
  flow_twice {
    read_sdc $flow_sdc
    read_tree_sdc $flow_sdc
    drop_mux_gating_checks
  }
  default {
    error "hold_cells: unknown constraint set $constraints"
  }
}
source [file join $platform_dir setRC.tcl]
read_spef [file join $out_dir $stage.spef]
puts "hold_cells: $constraints constraints and wires read in [expr {[clock seconds] - $started}] s"

# Time the design once
report_wns -min
puts "hold_cells: timed in [expr {[clock seconds] - $started}] s"

# Write the earliest arrival at each hold cell's input and output and the
# worst hold slack through its output. Pins that no check reaches get an
# empty field.
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || abs($value) > 1e6} { return "" }
  format %.2f $value
}

set channel [open $table.part w]
puts $channel "cell,master,arrival_in,arrival_out,slack_out"
set count 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  puts $channel [join [list $name [get_property $inst ref_name] [pin_time $input arrival_min] \
    [pin_time $output arrival_min] [pin_time $output slack_min]] ,]
  incr count
}
close $channel

# Write the clock arrival at every register, for the skew between the two
# ends of a chain. The registers take the rising edge.
set clock_table [file rootname $table].clocks.csv
set channel [open $clock_table w]
puts $channel "pin,arrival_early,arrival_late"
set registers 0
foreach pin [all_registers -clock_pins] {
  puts $channel [join [list [get_full_name $pin] [pin_time $pin arrival_min_rise] [pin_time $pin arrival_max_rise]] ,]
  incr registers
}
close $channel

# Write the hold slack at every register data pin, for the slack that a
# later repair found at the ends of its chains
set channel [open [file rootname $table].ends.csv w]
puts $channel "pin,slack"
foreach pin [all_registers -data_pins] {
  puts $channel "[get_full_name $pin],[pin_time $pin slack_min]"
}
close $channel
file rename -force $table.part $table
puts "hold_cells: $count hold cells and $registers register clock pins of $stage with $constraints at $corner written in [expr {[clock seconds] - $started}] s"
