# Flow procedures

# Read the kit views for the slow corner
proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  foreach lib [concat $::slow_libs $::macro_libs] { read_liberty $lib }
}

# Open the database of an earlier stage with its constraints
proc open_stage {stage} {
  read_views
  read_db [file join $::out_dir $stage.odb]
  read_sdc $::flow_sdc
  source [file join $::platform_dir setRC.tcl]

  # Give M8 and M9 the sheet resistance of the extraction rules. The kit's
  # RC script leaves them at zero, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_dont_use $::dont_use
  pad_cells
  puts "flow: opened $stage"
}

# Pad the cells whose pins are hard to reach, in every threshold flavour
proc pad_cells {} {
  set masters {}
  foreach vt $::vt_flavours {
    foreach base $::padded_cells { lappend masters ${base}_ASAP7_75t_$vt }
  }
  set_placement_padding -masters $masters -left $::cell_padding -right $::cell_padding
}

# Write the database and a DEF of a finished stage
proc save_stage {stage} {
  write_db [file join $::out_dir $stage.odb]
  write_def [file join $::out_dir $stage.def]
  puts "flow: saved $stage"
}

# Round a length in microns to a grid
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Move a west-facing macro's pin edge east onto the pin grid. The macros'
# pin stubs are 24 nm long, and the router reaches them only where the M3 and
# M5 tracks cross a stub as they do at an offset of 0.378 um on a 0.432 um
# grid (the common grid of sites, M3 and M5 tracks, counted from the die
# origin). SSIT banks placed at other offsets left every pin with spacing and
# short markers against the macro's own M4 rails.
proc snap_pin_edge {x} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [expr {round(0.432 * $units)}]
  set offset [expr {round(0.378 * $units)}]
  set dbu [expr {round($x * $units)}]
  set dbu [expr {$dbu + (($offset - $dbu) % $grid + $grid) % $grid}]
  expr {double($dbu) / $units}
}

# Area of a master in square microns
proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# Scan twin of a flop master, or an empty string
proc scan_twin {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} { return "" }
  if {![dict exists $::scan_twins $base]} { return "" }
  return "[dict get $::scan_twins $base]$suffix"
}

# Timing summary at the slow corner
proc report_stage {stage} {
  set report_dir [file join $::out_dir reports]
  file mkdir $report_dir
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts "flow: $stage setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
  report_design_area
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [file join $report_dir $stage.paths.txt]
  report_checks -path_delay max -group_path_count 100 -format end -digits 1 > [file join $report_dir $stage.ends.txt]
  report_tns -digits 1 > [file join $report_dir $stage.summary.txt]
  report_wns -digits 1 >> [file join $report_dir $stage.summary.txt]
  report_design_area >> [file join $report_dir $stage.summary.txt]
}

# Masters of the tap, decap and filler cells, by name pattern, which the
# written netlists leave out
proc physical_masters {patterns} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $patterns {
        if {[string match $pattern [$master getName]]} { lappend masters [$master getName] }
      }
    }
  }
  return [lsort -unique $masters]
}
