# Functional port budgets

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival rp_clk]

# Budget rename, commit, flush and the drain handshake
set late_inputs [get_ports -filter "direction == input" {rn_* cm_* fl_* dc_ready rst_n}]
set_input_delay {*}$core -max 380 $late_inputs
set_input_delay {*}$core -min 0 $late_inputs

# Budget the load, store-address and store-data pipes
set pipe_inputs [get_ports -filter "direction == input" {ld_* sa_* sd_*}]
set_input_delay {*}$core -max 475 $pipe_inputs
set_input_delay {*}$core -min 0 $pipe_inputs

# Budget the forwarding results and the violation flush
set forward_outputs [get_ports -filter "direction == output" {ld_* fl_*}]
set_output_delay {*}$core -max 430 $forward_outputs
set_output_delay {*}$core -min 0 $forward_outputs

# Budget the rename responses and the drain
set drain_outputs [get_ports -filter "direction == output" {rn_* dc_*}]
set_output_delay {*}$core -max 335 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# Budget the register port at 40% of rp_clk
set_input_delay {*}$register_port -max 8000 [get_ports -filter "direction == input" {rp_req rp_write rp_addr* rp_wdata* rp_rst_n}]
set_input_delay {*}$register_port -min 0 [get_ports -filter "direction == input" {rp_req rp_write rp_addr* rp_wdata* rp_rst_n}]
set_output_delay {*}$register_port -max 8000 [get_ports -filter "direction == output" {rp_*}]
set_output_delay {*}$register_port -min 0 [get_ports -filter "direction == output" {rp_*}]
