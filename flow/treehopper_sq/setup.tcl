# Treehopper-SQ flow setup

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir treehopper_sq settings.tcl]
source [file join $flow_dir lib.tcl]

set design treehopper_sq
set out_dir [file normalize $::env(FLOW_OUT)]
set flow_sdc [file normalize $::env(FLOW_SDC)]
file mkdir $out_dir

set_thread_count $thread_count

# Add the layout tool's own hooks
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
