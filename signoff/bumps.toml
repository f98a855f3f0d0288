# Supply bumps of treehopper_sq, each on a 16.0 um pad
# Written by the power grid stage, flow/treehopper_sq/pdn.tcl, and committed as signoff/bumps.toml
# VDD bump at 25.359, 21.685
# VSS bump at 25.359, 71.685
# VDD bump at 25.359, 121.685
# VSS bump at 75.359, 21.685
# VDD bump at 75.359, 71.685
# VSS bump at 75.359, 121.685
# VDD bump at 125.359, 21.685
# VSS bump at 125.359, 71.685
# VDD bump at 125.359, 121.685
# VSS bump at 175.359, 21.685
# VDD bump at 175.359, 71.685
# VSS bump at 175.359, 121.685
[power]
sources.VDD = [["M9", 21.759, 13.685], ["M9", 21.759, 15.685], ["M9", 21.759, 17.685], ["M9", 21.759, 19.685], ["M9", 21.759, 21.685], ["M9", 21.759, 23.685], ["M9", 21.759, 25.685], ["M9", 21.759, 27.685], ["M9", 21.759, 29.685], ["M9", 21.759, 113.685], ["M9", 21.759, 115.685], ["M9", 21.759, 117.685], ["M9", 21.759, 119.685], ["M9", 21.759, 121.685], ["M9", 21.759, 123.685], ["M9", 21.759, 125.685], ["M9", 21.759, 127.685], ["M9", 21.759, 129.685], ["M9", 71.759, 63.685], ["M9", 71.759, 65.685], ["M9", 71.759, 67.685], ["M9", 71.759, 69.685], ["M9", 71.759, 71.685], ["M9", 71.759, 73.685], ["M9", 71.759, 75.685], ["M9", 71.759, 77.685], ["M9", 71.759, 79.685], ["M9", 121.759, 13.685], ["M9", 121.759, 15.685], ["M9", 121.759, 17.685], ["M9", 121.759, 19.685], ["M9", 121.759, 21.685], ["M9", 121.759, 23.685], ["M9", 121.759, 25.685], ["M9", 121.759, 27.685], ["M9", 121.759, 29.685], ["M9", 121.759, 113.685], ["M9", 121.759, 115.685], ["M9", 121.759, 117.685], ["M9", 121.759, 119.685], ["M9", 121.759, 121.685], ["M9", 121.759, 123.685], ["M9", 121.759, 125.685], ["M9", 121.759, 127.685], ["M9", 121.759, 129.685], ["M9", 171.759, 63.685], ["M9", 171.759, 65.685], ["M9", 171.759, 67.685], ["M9", 171.759, 69.685], ["M9", 171.759, 71.685], ["M9", 171.759, 73.685], ["M9", 171.759, 75.685], ["M9", 171.759, 77.685], ["M9", 171.759, 79.685]]
sources.VSS = [["M9", 27.359, 63.685], ["M9", 27.359, 65.685], ["M9", 27.359, 67.685], ["M9", 27.359, 69.685], ["M9", 27.359, 71.685], ["M9", 27.359, 73.685], ["M9", 27.359, 75.685], ["M9", 27.359, 77.685], ["M9", 27.359, 79.685], ["M9", 77.359, 13.685], ["M9", 77.359, 15.685], ["M9", 77.359, 17.685], ["M9", 77.359, 19.685], ["M9", 77.359, 21.685], ["M9", 77.359, 23.685], ["M9", 77.359, 25.685], ["M9", 77.359, 27.685], ["M9", 77.359, 29.685], ["M9", 77.359, 113.685], ["M9", 77.359, 115.685], ["M9", 77.359, 117.685], ["M9", 77.359, 119.685], ["M9", 77.359, 121.685], ["M9", 77.359, 123.685], ["M9", 77.359, 125.685], ["M9", 77.359, 127.685], ["M9", 77.359, 129.685], ["M9", 127.359, 63.685], ["M9", 127.359, 65.685], ["M9", 127.359, 67.685], ["M9", 127.359, 69.685], ["M9", 127.359, 71.685], ["M9", 127.359, 73.685], ["M9", 127.359, 75.685], ["M9", 127.359, 77.685], ["M9", 127.359, 79.685], ["M9", 177.359, 13.685], ["M9", 177.359, 15.685], ["M9", 177.359, 17.685], ["M9", 177.359, 19.685], ["M9", 177.359, 21.685], ["M9", 177.359, 23.685], ["M9", 177.359, 25.685], ["M9", 177.359, 27.685], ["M9", 177.359, 29.685], ["M9", 177.359, 113.685], ["M9", 177.359, 115.685], ["M9", 177.359, 117.685], ["M9", 177.359, 119.685], ["M9", 177.359, 121.685], ["M9", 177.359, 123.685], ["M9", 177.359, 125.685], ["M9", 177.359, 127.685], ["M9", 177.359, 129.685]]
