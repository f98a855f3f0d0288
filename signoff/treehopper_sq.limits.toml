# Treehopper-SQ sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# ceiling on the synthesized size: twice the planned 80,000 placed cells
cells = 160000

[limits]
# static drop of 3% at 1.25 times the workload's power, stated at its power
ir_drop_pct = 2.4

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"

# core clock 1.05 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rp_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["func", "capture", "shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# load pipes: address in, forwarding out
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.430]

# store address and store data
[[timing.port]]
name = ["sa_*", "sd_*"]
modes = ["func"]
input_ns = [0.0, 0.475]

# violation flush
[[timing.port]]
name = "fl_*"
modes = ["func"]
output_ns = [0.0, 0.430]

# register port on rp_clk
[[timing.port]]
name = "rp_*"
modes = ["func"]
output_pct = [0.0, 40.0]

# rename, commit, flush in, drain and the rest
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.335]

# sustained workload: one search per load pipe, store address and data per pipe, one drain, each cycle
[[goal]]
figure = "search_rate"
value = "bench_searches / bench_window_cycles"
min = 3.0

[[goal]]
figure = "store_address_rate"
value = "bench_store_addresses / bench_window_cycles"
min = 2.0

[[goal]]
figure = "store_data_rate"
value = "bench_store_data / bench_window_cycles"
min = 2.0

[[goal]]
figure = "drain_rate"
value = "bench_drains / bench_window_cycles"
min = 1.0

# forwarding result or replay within 6 cycles of the load address
[[goal]]
figure = "bench_load_result_cycles"
max = 6

# outline at RTL freeze: 62% starting utilization at 1.4:1, 200.718 x 143.370 um
[[goal]]
figure = "die_area_um2"
max = 28777
