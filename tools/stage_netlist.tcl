# Netlist of a saved stage

source [file join [file dirname [info script]] .. flow treehopper_sq setup.tcl]
set stage $::env(FLOW_STAGE)
set netlist [file normalize $::env(NETLIST_FILE)]

# Open the stage's database
read_db [file join $out_dir $stage.odb]

# Leave out the physical cells, as the final stage does
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
    }
  }
}
set physical [lsort -unique $physical]
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "equiv: wrote $netlist from $stage.odb without [llength $physical] physical cell types"
