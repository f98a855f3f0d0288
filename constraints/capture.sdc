# Capture mode

# Select test_clk for every register. scan_en stays free, because it switches
# from shift to capture and back within this mode, so that its paths to every
# scan-enable pin and group-gate enable are timed.
set_case_analysis 1 [get_ports test_mode]

# Add clocks, drivers, loads, derates and the test-mode budgets
source constraints/clocks.sdc
source constraints/common.sdc
source constraints/test_mode.sdc
