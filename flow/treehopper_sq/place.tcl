# Treehopper-SQ placement

source [file join [file dirname [info script]] setup.tcl]
open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a buffer on every data port
buffer_ports

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location, ahead of repair so that the new scan
# nets are buffered and the lockup latches legalized with the rest
source [file join [file dirname [info script]] scan.tcl]

# Repair slew, capacitance and fan-out
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement

# Check that every placed cell reaches the supply grid
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage place
save_stage place
