# Test-mode port budgets

# Every register runs on test_clk in capture and shift, so every port is
# timed against it, with 40% of its period outside. The delays are added to
# any that a mode already gives, so that the flow, which also times the
# functional budgets, repairs hold in the test modes as well.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival test_clk]
set inputs [get_ports -filter "direction == input" {rn_* cm_* fl_* ld_* sa_* sd_* dc_* rp_req rp_write rp_addr* rp_wdata* rp_rst_n rst_n scan_in* test_mode scan_en}]
set_input_delay {*}$tester -max 2000 -add_delay $inputs
set_input_delay {*}$tester -min 0 -add_delay $inputs
set_output_delay {*}$tester -max 2000 -add_delay [all_outputs]
set_output_delay {*}$tester -min 0 -add_delay [all_outputs]
