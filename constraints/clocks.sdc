# Treehopper-SQ clocks

# Create the core, register-port and test clocks
create_clock -name clk -period 952 [get_ports clk]
create_clock -name rp_clk -period 20000 [get_ports rp_clk]
create_clock -name test_clk -period 5000 [get_ports test_clk]

# Leave the same margin on every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
