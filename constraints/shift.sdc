# Shift mode

# Select test_clk for every register and shift the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Add clocks, drivers, loads, derates and the test-mode budgets
source constraints/clocks.sdc
source constraints/common.sdc
source constraints/test_mode.sdc
