# Treehopper-SQ timing by mode

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)

# Open the stage with the mode's constraints
read_corner_views
read_db [file join $out_dir $stage.odb]
read_tree_sdc [file normalize [file join constraints $mode.sdc]]
source [file join $platform_dir setRC.tcl]

# Time on the extracted wires once the design is routed
set spef [file join $out_dir $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  puts "flow: $stage $mode on extracted wires"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "flow: $stage $mode on estimated wires"
}

# Summarize each corner and keep the worst paths
set report_dir [file join $out_dir reports]
file mkdir $report_dir
set summary [open [file join $report_dir $stage.$mode.txt] w]
foreach corner {slow fast} {
  set line [format "%s %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
    [worst_slack_in $corner max] [total_negative_in $corner max] \
    [worst_slack_in $corner min] [total_negative_in $corner min]]
  puts "flow: $line"
  puts $summary $line
}
close $summary
set paths [file join $report_dir $stage.$mode.paths.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
report_clock_skew -scenes slow >> $paths
report_clock_skew -hold -scenes fast >> $paths

# Slack of the inputs with logic ahead of their first flop or clock gate
if {$mode eq "func"} {
  set inputs [file join $report_dir $stage.func.inputs.txt]
  report_checks -from [get_ports {rn_valid[*] rn_store[*]}] -to [get_cells u_dispatch.rn_ready*] \
    -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $inputs
  report_checks -from [get_ports dc_ready] -path_delay max -scenes slow -format full_clock_expanded -digits 1 >> $inputs
  set rename [lindex [find_timing_paths -from [get_ports {rn_valid[*] rn_store[*]}] -to [get_cells u_dispatch.rn_ready*] -path_delay max -scenes slow] 0]
  puts "flow: $stage func slow rn_valid and rn_store to rn_ready, slack [format %.1f [get_property $rename slack]] ps"

  # rst_n also reaches the enables of the SSIT banks' write-clock gates
  set sweep_gates [get_cells -quiet u_ssit.g_bank*.u_bank.u_write_gate.u_icg]
  if {[llength $sweep_gates] != 16} {
    error "flow: found [llength $sweep_gates] SSIT write-clock gates, not 16"
  }
  report_checks -from [get_ports rst_n] -to $sweep_gates -path_delay max -scenes slow \
    -format full_clock_expanded -digits 1 >> $inputs
  set reset [lindex [find_timing_paths -from [get_ports rst_n] -to $sweep_gates -path_delay max -scenes slow] 0]
  if {$reset eq ""} {
    error "flow: no timed path from rst_n to the SSIT write-clock gates"
  }
  puts "flow: $stage func slow rst_n to the SSIT write-clock gates, slack [format %.1f [get_property $reset slack]] ps"
}
