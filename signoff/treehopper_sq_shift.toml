# Treehopper-SQ shift power and IR drop

include = ["signoff/treehopper_sq.limits.toml", "signoff/bumps.toml", "signoff/treehopper_sq.design.toml"]
name = "treehopper_sq-shift"

# Power of scan shift at 50% scan-data toggle on test_clk, fed at the bump
# sites of the grid. The window starts once the chains are full of scan
# data: reset ends near 100 ns, and each group shifts on one test_clk edge
# of four, so the 867 flops of a chain take 3,468 cycles of 5 ns. It ends
# with the 4,000 shift cycles, ahead of the run's shift from traffic.
[power]
workload = "test=shift"
mode = "shift"
from_ns = 17500.0
to_ns = "shift_end_ns"
