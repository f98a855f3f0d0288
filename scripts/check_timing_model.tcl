# Port arcs of one timing view

source [file join [file dirname [info script]] .. flow treehopper_sq setup.tcl]
source [file join $flow_dir corners.tcl]
set view $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
set loads $::env(TIMING_LOADS)
set work_dir [file normalize $::env(TIMING_WORK)]
set arc_file [file join $work_dir $view.$corner.arcs]
set started [clock seconds]

# Remove the arcs of an earlier run, so that a session that stops leaves none
file delete $arc_file

# Keep to four threads, since two sessions may run side by side
set_thread_count 4

# Load the flat final design, or the wrapper around the model
if {$view eq "flat"} {
  read_one_corner $corner
  read_db [file join $out_dir final.odb]
  read_sdc [file join $work_dir ports.sdc]
  read_sdc [file join $work_dir block.sdc]
  read_spef [file join $out_dir final.spef]
} elseif {$view eq "model"} {
  foreach lib [set ::${corner}_libs] { read_liberty $lib }
  read_liberty [file normalize $::env(TIMING_MODEL)]
  read_verilog [file join $work_dir wrapper.v]
  link_design ${design}_wrapper
  read_sdc [file join $work_dir ports.sdc]
} else {
  error "check_timing_model: unknown view $view"
}
puts "check_timing_model: $view $corner loaded in [expr {[clock seconds] - $started}] s"

# Leave out the clock ports, whose own arcs are no port budgets
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Record the worst path of each port, check, clock pair and output load, and
# whether a max or min delay bounds it rather than the clocks
proc record_paths {port check load ends} {
  foreach end $ends {
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [get_property $end endpoint_clock]]
    set key "$port $check $launch $capture $load"
    set slack [get_property $end slack]
    if {![dict exists $::worst $key] || $slack < [lindex [dict get $::worst $key] 0]} {
      dict set ::worst $key [list $slack [expr {[$end is_path_delay] ? "bound" : "clock"}]]
    }
  }
}

# Find the setup and hold paths from each input, one for each capture clock
set worst [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  record_paths $name setup - [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  record_paths $name hold - [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
}
puts "check_timing_model: inputs done after [expr {[clock seconds] - $started}] s"

# Find the late and early paths to each output at each load, one for each
# clock of its budget. Each port has its budget on one clock, so the worst
# path of each group is the arc of that port. The model's output arcs are
# tables by load, so both sides take the same load on every output.
foreach load $loads {
  set_load -pin_load $load [all_outputs]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    record_paths $name max $load [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    record_paths $name min $load [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
  }
  puts "check_timing_model: outputs at $load fF done after [expr {[clock seconds] - $started}] s"
}

# Write the arcs and their count
set arcs [open $arc_file w]
dict for {key value} $worst {
  lassign $value slack kind
  puts $arcs [format "arc %s %.3f %s" $key $slack $kind]
}
puts $arcs "arcs [dict size $worst]"
close $arcs
puts "check_timing_model: $view $corner wrote [dict size $worst] arcs in [expr {[clock seconds] - $started}] s"
