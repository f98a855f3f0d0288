# Treehopper-SQ sign-off

include = ["signoff/treehopper_sq.limits.toml", "signoff/bumps.toml", "signoff/treehopper_sq.design.toml"]

# Power of the sustained workload, fed at the bump sites of the grid
[power]
workload = "test=workload"
