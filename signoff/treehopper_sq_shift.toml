# Treehopper-SQ shift power and IR drop

include = ["signoff/treehopper_sq.limits.toml", "signoff/bumps.toml", "signoff/treehopper_sq.design.toml"]
name = "treehopper_sq-shift"

# Power of scan shift at 50% scan-data toggle on test_clk, fed at the bump
# sites of the grid. The window starts once the chains are full: reset ends
# near 100 ns, and 867 shift cycles of 5 ns fill them.
[power]
workload = "test=shift"
mode = "shift"
from_ns = 4500.0
