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

# Pull every input's port buffer, or the inverter that stands in its place,
# to its pin. Where global placement leaves it deep inside, the port wire
# becomes one lumped pin capacitance in the timing model (up to 29 fF), and
# the parent then times its driver into that load up to 16 ps away from
# flat timing.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {[$block micronsToDbu 0.5]}]
set clock_ports {clk rp_clk test_clk}
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set sinks [[$bterm getNet] getITerms]
  if {[llength $sinks] != 1} continue
  set buffer [[lindex $sinks 0] getInst]
  if {![regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
puts "place: $moved input buffers moved to their pins"

# Buffer each scan input at its pin, and keep every repair off each input's
# port wire, so that no cell comes between a pin and its buffer. The scan
# inputs are stitched after the port buffering.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) / double([$block getDbUnitsPerMicron])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) / double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] -buffer_name scan_input
}
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] != 1 || ![regexp {^(BUF|INV)} [[[[lindex $sinks 0] getInst] getMaster] getName]]} continue
  $net setDoNotTouch 1
  incr kept
}
puts "place: $kept input port wires kept from repair"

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
