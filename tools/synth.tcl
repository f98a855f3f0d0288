# Synthesis of treehopper_sq

lassign $argv settings out_dir sdc parameters
set sources [lrange $argv 4 end]
source $settings
set top treehopper_sq
file mkdir $out_dir

# Pin the thread count so that runs repeat
set_thread_count $thread_count

# Read the slow-corner cells, then the macro views
read_liberty -dont_use $dont_use {*}$slow_libs {*}$macro_libs
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef -library $lef }

# Read the RTL. The macro models are for simulation, so they stay out and the
# macros come from their Liberty views.
set options [list -top $top]
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl {*}$options {*}$sources

# Keep every register under its RTL name and polarity, so that the equivalence
# check and the sign-off register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Read the flow constraints, which source the sign-off port procedures
read_sdc -read_dir /opt/signoff $sdc

# Keep the kit cells of the clock gate and clock mux wrappers. A group gate
# whose enable is constant in some mode would otherwise be removed.
set wrapper_cells [get_cells -hierarchical -quiet {*u_icg *u_mux *u_select_inv}]
puts "synth: keeping [llength $wrapper_cells] wrapper cells"
if {![llength $wrapper_cells]} { error "synth: no clock wrapper cells found" }
set_dont_touch $wrapper_cells

# Give the port paths no credit for the clock tree. The port budgets count
# from the mean clock arrival at the registers, and the estimate would else
# start inputs a tree's depth early and build their logic too slow.
set_layout_estimate -figures {latency 0}

# Map for the clock at the slow corner, keeping the inner stages that guide
# the equivalence check. Without them the check of the routed netlist had no
# answer after 17 minutes, and with them it passed in half a minute.
set stages_dir [file join $out_dir synth_stages]
file delete -force $stages_dir
synthesize -effort $synth_effort -stages $stages_dir
report_estimate > $out_dir/synth_estimate.txt

# Write the netlist and reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
