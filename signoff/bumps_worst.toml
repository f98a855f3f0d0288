# Supply bumps of treehopper_sq, each on a 16.0 um pad
# Written by the power grid stage, flow/treehopper_sq/pdn.tcl, and committed as signoff/bumps_worst.toml
# VDD bump at 57.900, 35.500
# VSS bump at 57.900, 85.500
# VSS bump at 107.900, 35.500
# VDD bump at 107.900, 85.500
# VDD bump at 157.900, 35.500
# VSS bump at 157.900, 85.500
[power]
sources.VDD = [["M9", 62.390, 27.500], ["M9", 62.390, 29.500], ["M9", 62.390, 31.500], ["M9", 62.390, 33.500], ["M9", 62.390, 35.500], ["M9", 62.390, 37.500], ["M9", 62.390, 39.500], ["M9", 62.390, 41.500], ["M9", 62.390, 43.500], ["M9", 56.390, 27.500], ["M9", 56.390, 29.500], ["M9", 56.390, 31.500], ["M9", 56.390, 33.500], ["M9", 56.390, 35.500], ["M9", 56.390, 37.500], ["M9", 56.390, 39.500], ["M9", 56.390, 41.500], ["M9", 56.390, 43.500], ["M9", 50.390, 27.500], ["M9", 50.390, 29.500], ["M9", 50.390, 31.500], ["M9", 50.390, 33.500], ["M9", 50.390, 35.500], ["M9", 50.390, 37.500], ["M9", 50.390, 39.500], ["M9", 50.390, 41.500], ["M9", 50.390, 43.500], ["M9", 110.390, 77.500], ["M9", 110.390, 79.500], ["M9", 110.390, 81.500], ["M9", 110.390, 83.500], ["M9", 110.390, 85.500], ["M9", 110.390, 87.500], ["M9", 110.390, 89.500], ["M9", 110.390, 91.500], ["M9", 110.390, 93.500], ["M9", 104.390, 77.500], ["M9", 104.390, 79.500], ["M9", 104.390, 81.500], ["M9", 104.390, 83.500], ["M9", 104.390, 85.500], ["M9", 104.390, 87.500], ["M9", 104.390, 89.500], ["M9", 104.390, 91.500], ["M9", 104.390, 93.500], ["M9", 164.390, 27.500], ["M9", 164.390, 29.500], ["M9", 164.390, 31.500], ["M9", 164.390, 33.500], ["M9", 164.390, 35.500], ["M9", 164.390, 37.500], ["M9", 164.390, 39.500], ["M9", 164.390, 41.500], ["M9", 164.390, 43.500], ["M9", 158.390, 27.500], ["M9", 158.390, 29.500], ["M9", 158.390, 31.500], ["M9", 158.390, 33.500], ["M9", 158.390, 35.500], ["M9", 158.390, 37.500], ["M9", 158.390, 39.500], ["M9", 158.390, 41.500], ["M9", 158.390, 43.500], ["M9", 152.390, 27.500], ["M9", 152.390, 29.500], ["M9", 152.390, 31.500], ["M9", 152.390, 33.500], ["M9", 152.390, 35.500], ["M9", 152.390, 37.500], ["M9", 152.390, 39.500], ["M9", 152.390, 41.500], ["M9", 152.390, 43.500]]
sources.VSS = [["M9", 65.390, 77.500], ["M9", 65.390, 79.500], ["M9", 65.390, 81.500], ["M9", 65.390, 83.500], ["M9", 65.390, 85.500], ["M9", 65.390, 87.500], ["M9", 65.390, 89.500], ["M9", 65.390, 91.500], ["M9", 65.390, 93.500], ["M9", 59.390, 77.500], ["M9", 59.390, 79.500], ["M9", 59.390, 81.500], ["M9", 59.390, 83.500], ["M9", 59.390, 85.500], ["M9", 59.390, 87.500], ["M9", 59.390, 89.500], ["M9", 59.390, 91.500], ["M9", 59.390, 93.500], ["M9", 53.390, 77.500], ["M9", 53.390, 79.500], ["M9", 53.390, 81.500], ["M9", 53.390, 83.500], ["M9", 53.390, 85.500], ["M9", 53.390, 87.500], ["M9", 53.390, 89.500], ["M9", 53.390, 91.500], ["M9", 53.390, 93.500], ["M9", 113.390, 27.500], ["M9", 113.390, 29.500], ["M9", 113.390, 31.500], ["M9", 113.390, 33.500], ["M9", 113.390, 35.500], ["M9", 113.390, 37.500], ["M9", 113.390, 39.500], ["M9", 113.390, 41.500], ["M9", 113.390, 43.500], ["M9", 107.390, 27.500], ["M9", 107.390, 29.500], ["M9", 107.390, 31.500], ["M9", 107.390, 33.500], ["M9", 107.390, 35.500], ["M9", 107.390, 37.500], ["M9", 107.390, 39.500], ["M9", 107.390, 41.500], ["M9", 107.390, 43.500], ["M9", 101.390, 27.500], ["M9", 101.390, 29.500], ["M9", 101.390, 31.500], ["M9", 101.390, 33.500], ["M9", 101.390, 35.500], ["M9", 101.390, 37.500], ["M9", 101.390, 39.500], ["M9", 101.390, 41.500], ["M9", 101.390, 43.500], ["M9", 161.390, 77.500], ["M9", 161.390, 79.500], ["M9", 161.390, 81.500], ["M9", 161.390, 83.500], ["M9", 161.390, 85.500], ["M9", 161.390, 87.500], ["M9", 161.390, 89.500], ["M9", 161.390, 91.500], ["M9", 161.390, 93.500], ["M9", 155.390, 77.500], ["M9", 155.390, 79.500], ["M9", 155.390, 81.500], ["M9", 155.390, 83.500], ["M9", 155.390, 85.500], ["M9", 155.390, 87.500], ["M9", 155.390, 89.500], ["M9", 155.390, 91.500], ["M9", 155.390, 93.500]]
