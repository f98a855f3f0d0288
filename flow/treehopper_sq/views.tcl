# Treehopper-SQ hand-off views

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
set view $::env(FLOW_VIEW)
set view_dir [file join $out_dir views]
file mkdir $view_dir

if {[regexp {^sdc_(\w+)$} $view -> mode]} {

  # Write one mode's constraints as timed on the final design. Both corners
  # are loaded, as in the flow's own mode reports, because the register
  # nearest the mean clock arrival, from which the port budgets count,
  # depends on the corners loaded.
  read_corner_views
  read_db [file join $out_dir final.odb]
  read_tree_sdc [file normalize constraints/$mode.sdc]
  read_spef [file join $out_dir final.spef]
  set written [file join $out_dir views_$mode.sdc]
  write_sdc -digits 3 $written

  # Drop the library name from the driving cells, so that a session of
  # either corner can read the view
  set source [open $written]
  set text [regsub -all -line {^(set_driving_cell) -library \S+} [read $source] {\1}]
  close $source
  set copy [open [file join $view_dir ${design}_$mode.sdc] w]
  puts -nonewline $copy $text
  close $copy
  puts "flow: wrote the $mode constraints"
  if {$mode ne "func"} { exit }

  # Leave the input drivers out of the model's constraints. A model written
  # with them counts the clock port's driver into every arc, and the parent
  # then reads hold about 23 ps better than flat timing does.
  set source [open [file join $view_dir ${design}_func.sdc]]
  set model [open [file join $out_dir views_model.sdc] w]
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* $line]} {
      incr dropped
      continue
    }
    puts $model $line
  }
  close $source
  close $model
  puts "flow: views model constraints without $dropped set_driving_cell lines"

  source [file join $flow_dir treehopper_sq abstract.tcl]
  puts "flow: wrote the LEF abstract"
} else {

  # Write the timing model of one corner, alone in its session, so that no
  # other corner's delays reach it
  read_one_corner $view
  read_db [file join $out_dir final.odb]
  read_sdc [file join $out_dir views_model.sdc]
  read_spef [file join $out_dir final.spef]
  write_timing_model -library_name ${design}_$view [file join $view_dir ${design}_$view.lib]
  puts "flow: wrote the $view timing model"
}
