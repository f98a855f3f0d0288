# Register-port crossings

# The register port's synchronizers, the in-reset flag and the words that the
# handshake holds stable cross between clk and rp_clk. Bound every such path
# to one clk period, without clock latency, so that a held word settles
# before its synchronized request or acknowledge is seen. Hold has no meaning
# between asynchronous clocks.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
