# Mode SDC view timing

source [file join [file dirname [info script]] .. flow treehopper_sq setup.tcl]
source [file join $flow_dir corners.tcl]
set sdc [file normalize $::env(MODE_SDC)]
set mode $::env(MODE_NAME)
set corner $::env(MODE_CORNER)
set timing_file [file normalize $::env(MODE_TIMING)]
set started [clock seconds]

# Remove the figures of an earlier run, so that a session that stops leaves none
file delete $timing_file
file mkdir [file dirname $timing_file]

# Keep to four threads, since two sessions may run side by side
set_thread_count 4

# Load the final design at one corner with the view's constraints
read_one_corner $corner
read_db [file join $out_dir final.odb]
read_sdc $sdc
read_spef [file join $out_dir final.spef]
puts "check_mode_sdc: $mode $corner loaded with $sdc in [expr {[clock seconds] - $started}] s"

# Write setup and hold, worst and total negative slack, in ps
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set line [format "%s %s setup WNS %.3f ps, TNS %.3f ps, hold WNS %.3f ps, TNS %.3f ps" $mode $corner \
  $setup_worst $setup_total $hold_worst $hold_total]
set timing [open $timing_file w]
puts $timing $line
close $timing
puts "check_mode_sdc: $line"

# Keep the worst paths beside the figures
set paths [file rootname $timing_file].paths.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $paths
puts "check_mode_sdc: $mode $corner done in [expr {[clock seconds] - $started}] s"
