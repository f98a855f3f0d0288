# Supply bumps of treehopper_sq, each on a 16.0 um pad
# Written by the power grid stage, flow/treehopper_sq/pdn.tcl, and committed as signoff/bumps.toml
# VDD bump at 25.400, 21.700
# VSS bump at 25.400, 71.700
# VDD bump at 25.400, 121.700
# VSS bump at 75.400, 21.700
# VDD bump at 75.400, 71.700
# VSS bump at 75.400, 121.700
# VDD bump at 125.400, 21.700
# VSS bump at 125.400, 71.700
# VDD bump at 125.400, 121.700
# VSS bump at 175.400, 21.700
# VDD bump at 175.400, 71.700
# VSS bump at 175.400, 121.700
[power]
sources.VDD = [["M9", 32.390, 13.700], ["M9", 32.390, 15.700], ["M9", 32.390, 17.700], ["M9", 32.390, 19.700], ["M9", 32.390, 21.700], ["M9", 32.390, 23.700], ["M9", 32.390, 25.700], ["M9", 32.390, 27.700], ["M9", 32.390, 29.700], ["M9", 26.390, 13.700], ["M9", 26.390, 15.700], ["M9", 26.390, 17.700], ["M9", 26.390, 19.700], ["M9", 26.390, 21.700], ["M9", 26.390, 23.700], ["M9", 26.390, 25.700], ["M9", 26.390, 27.700], ["M9", 26.390, 29.700], ["M9", 20.390, 13.700], ["M9", 20.390, 15.700], ["M9", 20.390, 17.700], ["M9", 20.390, 19.700], ["M9", 20.390, 21.700], ["M9", 20.390, 23.700], ["M9", 20.390, 25.700], ["M9", 20.390, 27.700], ["M9", 20.390, 29.700], ["M9", 32.390, 113.700], ["M9", 32.390, 115.700], ["M9", 32.390, 117.700], ["M9", 32.390, 119.700], ["M9", 32.390, 121.700], ["M9", 32.390, 123.700], ["M9", 32.390, 125.700], ["M9", 32.390, 127.700], ["M9", 32.390, 129.700], ["M9", 26.390, 113.700], ["M9", 26.390, 115.700], ["M9", 26.390, 117.700], ["M9", 26.390, 119.700], ["M9", 26.390, 121.700], ["M9", 26.390, 123.700], ["M9", 26.390, 125.700], ["M9", 26.390, 127.700], ["M9", 26.390, 129.700], ["M9", 20.390, 113.700], ["M9", 20.390, 115.700], ["M9", 20.390, 117.700], ["M9", 20.390, 119.700], ["M9", 20.390, 121.700], ["M9", 20.390, 123.700], ["M9", 20.390, 125.700], ["M9", 20.390, 127.700], ["M9", 20.390, 129.700], ["M9", 80.390, 63.700], ["M9", 80.390, 65.700], ["M9", 80.390, 67.700], ["M9", 80.390, 69.700], ["M9", 80.390, 71.700], ["M9", 80.390, 73.700], ["M9", 80.390, 75.700], ["M9", 80.390, 77.700], ["M9", 80.390, 79.700], ["M9", 74.390, 63.700], ["M9", 74.390, 65.700], ["M9", 74.390, 67.700], ["M9", 74.390, 69.700], ["M9", 74.390, 71.700], ["M9", 74.390, 73.700], ["M9", 74.390, 75.700], ["M9", 74.390, 77.700], ["M9", 74.390, 79.700], ["M9", 68.390, 63.700], ["M9", 68.390, 65.700], ["M9", 68.390, 67.700], ["M9", 68.390, 69.700], ["M9", 68.390, 71.700], ["M9", 68.390, 73.700], ["M9", 68.390, 75.700], ["M9", 68.390, 77.700], ["M9", 68.390, 79.700], ["M9", 128.390, 13.700], ["M9", 128.390, 15.700], ["M9", 128.390, 17.700], ["M9", 128.390, 19.700], ["M9", 128.390, 21.700], ["M9", 128.390, 23.700], ["M9", 128.390, 25.700], ["M9", 128.390, 27.700], ["M9", 128.390, 29.700], ["M9", 122.390, 13.700], ["M9", 122.390, 15.700], ["M9", 122.390, 17.700], ["M9", 122.390, 19.700], ["M9", 122.390, 21.700], ["M9", 122.390, 23.700], ["M9", 122.390, 25.700], ["M9", 122.390, 27.700], ["M9", 122.390, 29.700], ["M9", 128.390, 113.700], ["M9", 128.390, 115.700], ["M9", 128.390, 117.700], ["M9", 128.390, 119.700], ["M9", 128.390, 121.700], ["M9", 128.390, 123.700], ["M9", 128.390, 125.700], ["M9", 128.390, 127.700], ["M9", 128.390, 129.700], ["M9", 122.390, 113.700], ["M9", 122.390, 115.700], ["M9", 122.390, 117.700], ["M9", 122.390, 119.700], ["M9", 122.390, 121.700], ["M9", 122.390, 123.700], ["M9", 122.390, 125.700], ["M9", 122.390, 127.700], ["M9", 122.390, 129.700], ["M9", 182.390, 63.700], ["M9", 182.390, 65.700], ["M9", 182.390, 67.700], ["M9", 182.390, 69.700], ["M9", 182.390, 71.700], ["M9", 182.390, 73.700], ["M9", 182.390, 75.700], ["M9", 182.390, 77.700], ["M9", 182.390, 79.700], ["M9", 176.390, 63.700], ["M9", 176.390, 65.700], ["M9", 176.390, 67.700], ["M9", 176.390, 69.700], ["M9", 176.390, 71.700], ["M9", 176.390, 73.700], ["M9", 176.390, 75.700], ["M9", 176.390, 77.700], ["M9", 176.390, 79.700], ["M9", 170.390, 63.700], ["M9", 170.390, 65.700], ["M9", 170.390, 67.700], ["M9", 170.390, 69.700], ["M9", 170.390, 71.700], ["M9", 170.390, 73.700], ["M9", 170.390, 75.700], ["M9", 170.390, 77.700], ["M9", 170.390, 79.700]]
sources.VSS = [["M9", 29.390, 63.700], ["M9", 29.390, 65.700], ["M9", 29.390, 67.700], ["M9", 29.390, 69.700], ["M9", 29.390, 71.700], ["M9", 29.390, 73.700], ["M9", 29.390, 75.700], ["M9", 29.390, 77.700], ["M9", 29.390, 79.700], ["M9", 23.390, 63.700], ["M9", 23.390, 65.700], ["M9", 23.390, 67.700], ["M9", 23.390, 69.700], ["M9", 23.390, 71.700], ["M9", 23.390, 73.700], ["M9", 23.390, 75.700], ["M9", 23.390, 77.700], ["M9", 23.390, 79.700], ["M9", 83.390, 13.700], ["M9", 83.390, 15.700], ["M9", 83.390, 17.700], ["M9", 83.390, 19.700], ["M9", 83.390, 21.700], ["M9", 83.390, 23.700], ["M9", 83.390, 25.700], ["M9", 83.390, 27.700], ["M9", 83.390, 29.700], ["M9", 77.390, 13.700], ["M9", 77.390, 15.700], ["M9", 77.390, 17.700], ["M9", 77.390, 19.700], ["M9", 77.390, 21.700], ["M9", 77.390, 23.700], ["M9", 77.390, 25.700], ["M9", 77.390, 27.700], ["M9", 77.390, 29.700], ["M9", 71.390, 13.700], ["M9", 71.390, 15.700], ["M9", 71.390, 17.700], ["M9", 71.390, 19.700], ["M9", 71.390, 21.700], ["M9", 71.390, 23.700], ["M9", 71.390, 25.700], ["M9", 71.390, 27.700], ["M9", 71.390, 29.700], ["M9", 83.390, 113.700], ["M9", 83.390, 115.700], ["M9", 83.390, 117.700], ["M9", 83.390, 119.700], ["M9", 83.390, 121.700], ["M9", 83.390, 123.700], ["M9", 83.390, 125.700], ["M9", 83.390, 127.700], ["M9", 83.390, 129.700], ["M9", 77.390, 113.700], ["M9", 77.390, 115.700], ["M9", 77.390, 117.700], ["M9", 77.390, 119.700], ["M9", 77.390, 121.700], ["M9", 77.390, 123.700], ["M9", 77.390, 125.700], ["M9", 77.390, 127.700], ["M9", 77.390, 129.700], ["M9", 71.390, 113.700], ["M9", 71.390, 115.700], ["M9", 71.390, 117.700], ["M9", 71.390, 119.700], ["M9", 71.390, 121.700], ["M9", 71.390, 123.700], ["M9", 71.390, 125.700], ["M9", 71.390, 127.700], ["M9", 71.390, 129.700], ["M9", 131.390, 63.700], ["M9", 131.390, 65.700], ["M9", 131.390, 67.700], ["M9", 131.390, 69.700], ["M9", 131.390, 71.700], ["M9", 131.390, 73.700], ["M9", 131.390, 75.700], ["M9", 131.390, 77.700], ["M9", 131.390, 79.700], ["M9", 125.390, 63.700], ["M9", 125.390, 65.700], ["M9", 125.390, 67.700], ["M9", 125.390, 69.700], ["M9", 125.390, 71.700], ["M9", 125.390, 73.700], ["M9", 125.390, 75.700], ["M9", 125.390, 77.700], ["M9", 125.390, 79.700], ["M9", 119.390, 63.700], ["M9", 119.390, 65.700], ["M9", 119.390, 67.700], ["M9", 119.390, 69.700], ["M9", 119.390, 71.700], ["M9", 119.390, 73.700], ["M9", 119.390, 75.700], ["M9", 119.390, 77.700], ["M9", 119.390, 79.700], ["M9", 179.390, 13.700], ["M9", 179.390, 15.700], ["M9", 179.390, 17.700], ["M9", 179.390, 19.700], ["M9", 179.390, 21.700], ["M9", 179.390, 23.700], ["M9", 179.390, 25.700], ["M9", 179.390, 27.700], ["M9", 179.390, 29.700], ["M9", 173.390, 13.700], ["M9", 173.390, 15.700], ["M9", 173.390, 17.700], ["M9", 173.390, 19.700], ["M9", 173.390, 21.700], ["M9", 173.390, 23.700], ["M9", 173.390, 25.700], ["M9", 173.390, 27.700], ["M9", 173.390, 29.700], ["M9", 179.390, 113.700], ["M9", 179.390, 115.700], ["M9", 179.390, 117.700], ["M9", 179.390, 119.700], ["M9", 179.390, 121.700], ["M9", 179.390, 123.700], ["M9", 179.390, 125.700], ["M9", 179.390, 127.700], ["M9", 179.390, 129.700], ["M9", 173.390, 113.700], ["M9", 173.390, 115.700], ["M9", 173.390, 117.700], ["M9", 173.390, 119.700], ["M9", 173.390, 121.700], ["M9", 173.390, 123.700], ["M9", 173.390, 125.700], ["M9", 173.390, 127.700], ["M9", 173.390, 129.700]]
