# Treehopper-SQ workload IR drop off the bump offset

include = ["signoff/treehopper_sq.limits.toml", "signoff/bumps_worst.toml", "signoff/treehopper_sq.design.toml"]
name = "treehopper_sq-offset"

# Power of the sustained workload, fed at the bump sites of the worst offset
# to the chip's bump grid, where only three columns and two rows of whole
# pads lie on the die. Only its power and IR items are run, to show what
# placing the block off its offset costs.
[power]
workload = "test=workload"
