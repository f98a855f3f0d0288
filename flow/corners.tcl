# Two-corner timing procedures

# Read the kit views for the slow and fast corners. The macros have a typical
# view only, which serves both corners under its own 10% derate.
proc read_corner_views {} {
  define_corners slow fast
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  foreach lib [concat $::slow_libs $::macro_libs] { read_liberty -corner slow $lib }
  foreach lib [concat $::fast_libs $::macro_libs] { read_liberty -corner fast $lib }
}

# Read a constraint file on the built tree. Port budgets then count from the
# mean clock arrival at the registers. The port delays of an earlier reading
# are removed first, because the budgets given with -add_delay would
# otherwise stay beside the new ones and still count from the clock source.
proc read_tree_sdc {sdc} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

# Repair hold to a margin, with the kit's hold buffers free for this repair
# alone. The tool's hook may replace the repair command.
proc repair_hold {margin} {
  set cells [get_lib_cells $::hold_cells]
  unset_dont_use $cells
  repair_hold_command $margin
  set_dont_use $cells
}
if {[info commands repair_hold_command] eq ""} {
  proc repair_hold_command {margin} {
    repair_timing -hold -hold_margin $margin
  }
}

# Drop the clock gating checks that the timer infers on the two clock muxes.
# test_mode selects the mux and is static in every mode, so its check against
# test_clk (2.4 ns of hold at the fast corner) is no real path, and hold
# repair would otherwise pad test_mode with delay cells. The mode constraints
# hold test_mode by case analysis, where the check does not arise.
proc drop_mux_gating_checks {} {
  set_disable_inferred_clock_gating [get_cells {u_test_ctrl.u_core_mux.u_mux u_test_ctrl.u_rp_mux.u_mux}]
}

# Open a stage's database at both corners with the flow constraints on the
# built tree
proc open_stage_corners {stage} {
  read_corner_views
  read_db [file join $::out_dir $stage.odb]
  read_tree_sdc $::flow_sdc
  drop_mux_gating_checks
  source [file join $::platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use
  pad_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  puts "flow: opened $stage at the slow and fast corners"
}

# Setup and hold summary at each corner, to the log and the stage's reports
proc report_corners {stage} {
  set report_dir [file join $::out_dir reports]
  file mkdir $report_dir
  set summary [open [file join $report_dir $stage.corners.txt] w]
  foreach corner {slow fast} {
    set line [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack_in $corner max] [total_negative_in $corner max] \
      [worst_slack_in $corner min] [total_negative_in $corner min]]
    puts "flow: $line"
    puts $summary $line
  }
  close $summary
  set paths [file join $report_dir $stage.paths.txt]
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $paths
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $paths
  report_checks -path_delay max -scenes slow -group_path_count 100 -format end -digits 1 > [file join $report_dir $stage.ends.txt]
  report_checks -path_delay min -scenes fast -group_path_count 100 -format end -digits 1 >> [file join $report_dir $stage.ends.txt]
  report_design_area
}

# Worst slack and total negative slack of one corner, in ps
proc worst_slack_in {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}
proc total_negative_in {corner side} {
  sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
}

# Read the kit views for one corner only, for a timing model of that corner
proc read_one_corner {corner} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  foreach lib [concat [set ::${corner}_libs] $::macro_libs] { read_liberty $lib }
}
