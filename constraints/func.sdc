# Functional mode

# Hold the test controls off, as the core does in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Create the clocks
source constraints/clocks.sdc

# The clock muxes are AO22 cells, whose unconditional timing arcs pass both
# clocks whatever the select holds. Stop test_clk at the mux outputs, as
# test_mode 0 does in the circuit.
set_sense -type clock -stop_propagation -clocks [get_clocks test_clk] [get_pins {*u_core_mux.u_mux/Y *u_rp_mux.u_mux/Y}]

# Add drivers, loads, derates, port budgets and crossings
source constraints/common.sdc
source constraints/func_ports.sdc
source constraints/crossings.sdc

# The chains carry no data in this mode. Their ends are timed on clk with the
# default budget, so that no path from or to test_clk appears.
set_input_delay {*}$core -max 380 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 335 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_input_delay -clock test_clk -max 2000 [get_ports {test_mode scan_en}]
set_input_delay -clock test_clk -min 0 [get_ports {test_mode scan_en}]
