# Capture and shift clocks and ports

# The clock muxes are AO22 cells, whose unconditional timing arcs pass both
# clocks whatever the select holds. Stop the core and register-port clocks at
# the mux outputs, as test_mode 1 does in the circuit.
set_sense -type clock -stop_propagation -clocks [get_clocks clk] [get_pins *u_core_mux.u_mux/Y]
set_sense -type clock -stop_propagation -clocks [get_clocks rp_clk] [get_pins *u_rp_mux.u_mux/Y]

# Every register runs on test_clk, so every port is timed against it, with
# 40% of its period outside
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival test_clk]
set inputs [get_ports -filter "direction == input" {rn_* cm_* fl_* ld_* sa_* sd_* dc_* rp_req rp_write rp_addr* rp_wdata* rp_rst_n rst_n scan_in* test_mode scan_en}]
set_input_delay {*}$tester -max 2000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 2000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
