# Treehopper-SQ final views

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
open_stage_corners eco

# Check the routed design once more
set drc_report [file join $out_dir reports final.drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set faults [check_wiring]
puts "flow: final $violations router violations, $faults wiring faults"
check_placement

# Write the database, the DEF and the netlist before extraction
save_stage final
write_verilog -remove_cells [physical_masters $physical_cells] [file join $out_dir final.v]
puts "flow: wrote [file join $out_dir final.v]"

# Extract for the flow's own reports
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out_dir final.spef]

# Time on the written SPEF. Timed straight after the extraction, both
# corners read hold 42 to 57 ps short, where every mode's own session on the
# same SPEF reads it met.
read_spef [file join $out_dir final.spef]
report_corners final

# List the inputs of the GDS merge
set merge [open [file join $out_dir final.merge.txt] w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $merge "lef $lef" }
foreach gds $cell_gds { puts $merge "gds $gds" }
puts $merge "allow_empty $gds_allow_empty"
close $merge

if {$violations || $faults} { error "flow: final design has $violations router violations and $faults wiring faults" }
