# Treehopper-SQ sign-off

include = ["signoff/treehopper_sq.limits.toml", "signoff/bumps.toml", "signoff/treehopper_sq.design.toml"]

# Power of the sustained workload, fed at the bump sites of the grid
[power]
workload = "test=workload"

# Area recovery of release 1.1: placed cells without taps within the 80,000
# of the specification and room for the hold cells, area and workload power
# no higher than release 1.0's, and setup at the slow corner kept
[[goal]]
figure = "placed_cells"
max = 82000

[[goal]]
figure = "cell_area_um2"
max = 12748.9

[[goal]]
figure = "power_mw"
max = 97.5

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
