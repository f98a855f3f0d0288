# Synthesis and layout constraints

# The test controls stay free here, so that every register is timed on clk
# and on test_clk through the clock muxes, and shift paths get hold repair.
# With the controls held, the group gates would have a constant enable and
# pass no edge in the timer.

# Add clocks, drivers, loads, derates, port budgets and crossings
source constraints/clocks.sdc
source constraints/common.sdc
source constraints/func_ports.sdc
source constraints/crossings.sdc

# The core and register-port clocks and test_clk share the two clock muxes
# and never run together, so paths between them through the muxes are not
# timed. The only other paths between them, from the shift phase counter into
# the group gates, are shut by test_mode in operation.
set_clock_groups -physically_exclusive -group [get_clocks {clk rp_clk}] -group [get_clocks test_clk]

# Budget every port on test_clk as well, as the test modes do
source constraints/test_ports.sdc

# Time the chain ends on clk as well, with the functional budgets, since in
# operation they carry the state of the last register of each chain
set_input_delay {*}$core -max 380 -add_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core -max 335 -add_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 -add_delay [get_ports scan_out*]
