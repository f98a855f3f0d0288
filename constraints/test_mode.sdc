# Capture and shift clocks and ports

# The clock muxes are AO22 cells, whose unconditional timing arcs pass both
# clocks whatever the select holds. Stop the core and register-port clocks at
# the mux outputs, as test_mode 1 does in the circuit.
set_sense -type clock -stop_propagation -clocks [get_clocks clk] [get_pins *u_core_mux.u_mux/Y]
set_sense -type clock -stop_propagation -clocks [get_clocks rp_clk] [get_pins *u_rp_mux.u_mux/Y]

# Budget every port on test_clk
source constraints/test_ports.sdc
