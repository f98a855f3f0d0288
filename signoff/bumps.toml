# Supply bumps of treehopper_sq, each on a 16.0 um pad
# Written by the power grid stage, flow/treehopper_sq/pdn.tcl, and committed as signoff/bumps.toml
# VDD bump at 43.000, 35.500
# VSS bump at 43.000, 85.500
# VSS bump at 93.000, 35.500
# VDD bump at 93.000, 85.500
# VDD bump at 143.000, 35.500
# VSS bump at 143.000, 85.500
[power]
sources.VDD = [["M9", 50.390, 27.500], ["M9", 50.390, 29.500], ["M9", 50.390, 31.500], ["M9", 50.390, 33.500], ["M9", 50.390, 35.500], ["M9", 50.390, 37.500], ["M9", 50.390, 39.500], ["M9", 50.390, 41.500], ["M9", 50.390, 43.500], ["M9", 44.390, 27.500], ["M9", 44.390, 29.500], ["M9", 44.390, 31.500], ["M9", 44.390, 33.500], ["M9", 44.390, 35.500], ["M9", 44.390, 37.500], ["M9", 44.390, 39.500], ["M9", 44.390, 41.500], ["M9", 44.390, 43.500], ["M9", 38.390, 27.500], ["M9", 38.390, 29.500], ["M9", 38.390, 31.500], ["M9", 38.390, 33.500], ["M9", 38.390, 35.500], ["M9", 38.390, 37.500], ["M9", 38.390, 39.500], ["M9", 38.390, 41.500], ["M9", 38.390, 43.500], ["M9", 98.390, 77.500], ["M9", 98.390, 79.500], ["M9", 98.390, 81.500], ["M9", 98.390, 83.500], ["M9", 98.390, 85.500], ["M9", 98.390, 87.500], ["M9", 98.390, 89.500], ["M9", 98.390, 91.500], ["M9", 98.390, 93.500], ["M9", 92.390, 77.500], ["M9", 92.390, 79.500], ["M9", 92.390, 81.500], ["M9", 92.390, 83.500], ["M9", 92.390, 85.500], ["M9", 92.390, 87.500], ["M9", 92.390, 89.500], ["M9", 92.390, 91.500], ["M9", 92.390, 93.500], ["M9", 86.390, 77.500], ["M9", 86.390, 79.500], ["M9", 86.390, 81.500], ["M9", 86.390, 83.500], ["M9", 86.390, 85.500], ["M9", 86.390, 87.500], ["M9", 86.390, 89.500], ["M9", 86.390, 91.500], ["M9", 86.390, 93.500], ["M9", 146.390, 27.500], ["M9", 146.390, 29.500], ["M9", 146.390, 31.500], ["M9", 146.390, 33.500], ["M9", 146.390, 35.500], ["M9", 146.390, 37.500], ["M9", 146.390, 39.500], ["M9", 146.390, 41.500], ["M9", 146.390, 43.500], ["M9", 140.390, 27.500], ["M9", 140.390, 29.500], ["M9", 140.390, 31.500], ["M9", 140.390, 33.500], ["M9", 140.390, 35.500], ["M9", 140.390, 37.500], ["M9", 140.390, 39.500], ["M9", 140.390, 41.500], ["M9", 140.390, 43.500], ["M9", 134.390, 27.500], ["M9", 134.390, 29.500], ["M9", 134.390, 31.500], ["M9", 134.390, 33.500], ["M9", 134.390, 35.500], ["M9", 134.390, 37.500], ["M9", 134.390, 39.500], ["M9", 134.390, 41.500], ["M9", 134.390, 43.500]]
sources.VSS = [["M9", 47.390, 77.500], ["M9", 47.390, 79.500], ["M9", 47.390, 81.500], ["M9", 47.390, 83.500], ["M9", 47.390, 85.500], ["M9", 47.390, 87.500], ["M9", 47.390, 89.500], ["M9", 47.390, 91.500], ["M9", 47.390, 93.500], ["M9", 41.390, 77.500], ["M9", 41.390, 79.500], ["M9", 41.390, 81.500], ["M9", 41.390, 83.500], ["M9", 41.390, 85.500], ["M9", 41.390, 87.500], ["M9", 41.390, 89.500], ["M9", 41.390, 91.500], ["M9", 41.390, 93.500], ["M9", 35.390, 77.500], ["M9", 35.390, 79.500], ["M9", 35.390, 81.500], ["M9", 35.390, 83.500], ["M9", 35.390, 85.500], ["M9", 35.390, 87.500], ["M9", 35.390, 89.500], ["M9", 35.390, 91.500], ["M9", 35.390, 93.500], ["M9", 101.390, 27.500], ["M9", 101.390, 29.500], ["M9", 101.390, 31.500], ["M9", 101.390, 33.500], ["M9", 101.390, 35.500], ["M9", 101.390, 37.500], ["M9", 101.390, 39.500], ["M9", 101.390, 41.500], ["M9", 101.390, 43.500], ["M9", 95.390, 27.500], ["M9", 95.390, 29.500], ["M9", 95.390, 31.500], ["M9", 95.390, 33.500], ["M9", 95.390, 35.500], ["M9", 95.390, 37.500], ["M9", 95.390, 39.500], ["M9", 95.390, 41.500], ["M9", 95.390, 43.500], ["M9", 89.390, 27.500], ["M9", 89.390, 29.500], ["M9", 89.390, 31.500], ["M9", 89.390, 33.500], ["M9", 89.390, 35.500], ["M9", 89.390, 37.500], ["M9", 89.390, 39.500], ["M9", 89.390, 41.500], ["M9", 89.390, 43.500], ["M9", 149.390, 77.500], ["M9", 149.390, 79.500], ["M9", 149.390, 81.500], ["M9", 149.390, 83.500], ["M9", 149.390, 85.500], ["M9", 149.390, 87.500], ["M9", 149.390, 89.500], ["M9", 149.390, 91.500], ["M9", 149.390, 93.500], ["M9", 143.390, 77.500], ["M9", 143.390, 79.500], ["M9", 143.390, 81.500], ["M9", 143.390, 83.500], ["M9", 143.390, 85.500], ["M9", 143.390, 87.500], ["M9", 143.390, 89.500], ["M9", 143.390, 91.500], ["M9", 143.390, 93.500], ["M9", 137.390, 77.500], ["M9", 137.390, 79.500], ["M9", 137.390, 81.500], ["M9", 137.390, 83.500], ["M9", 137.390, 85.500], ["M9", 137.390, 87.500], ["M9", 137.390, 89.500], ["M9", 137.390, 91.500], ["M9", 137.390, 93.500]]
