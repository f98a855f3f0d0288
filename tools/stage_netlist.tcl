# Netlist of a saved stage

source [file join [file dirname [info script]] .. flow treehopper_sq setup.tcl]
set stage $::env(FLOW_STAGE)
set netlist [file normalize $::env(NETLIST_FILE)]

# Open the stage's database
read_db [file join $out_dir $stage.odb]

# Leave out the physical cells, as the final stage does
set physical [physical_masters $physical_cells]
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "equiv: wrote $netlist from $stage.odb without [llength $physical] physical cell types"
