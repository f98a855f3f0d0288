name,figure,value
treehopper_sq,bench_drains,1200
treehopper_sq,bench_load_result_cycles,6
treehopper_sq,bench_searches,3600
treehopper_sq,bench_shift_end_ns,20096.9
treehopper_sq,bench_store_addresses,2400
treehopper_sq,bench_store_data,2400
treehopper_sq,bench_window_cycles,1200
treehopper_sq,cell_area_um2,12294.6
treehopper_sq,core_area_um2,27703.3
treehopper_sq,die_area_um2,28776.9
treehopper_sq,drain_rate,1
treehopper_sq,excepted_endpoints,272
treehopper_sq,exceptions,12
treehopper_sq,hold_slack_ns,0.001919
treehopper_sq,max_delays_ns,0.952
treehopper_sq,period_ns,0.952
treehopper_sq,power_mw,95.5077
treehopper_sq,search_rate,3
treehopper_sq,setup_slack_ns,0.047108
treehopper_sq,store_address_rate,2
treehopper_sq,store_data_rate,2
treehopper_sq,synth_cells,71326
treehopper_sq,timed_endpoints,108876
treehopper_sq,wire_length_um,736987
treehopper_sq-shift,bench_drains,1200
treehopper_sq-shift,bench_load_result_cycles,6
treehopper_sq-shift,bench_searches,3600
treehopper_sq-shift,bench_shift_end_ns,20096.9
treehopper_sq-shift,bench_store_addresses,2400
treehopper_sq-shift,bench_store_data,2400
treehopper_sq-shift,bench_window_cycles,1200
treehopper_sq-shift,cell_area_um2,12294.6
treehopper_sq-shift,core_area_um2,27703.3
treehopper_sq-shift,die_area_um2,28776.9
treehopper_sq-shift,drain_rate,1
treehopper_sq-shift,excepted_endpoints,272
treehopper_sq-shift,exceptions,12
treehopper_sq-shift,hold_slack_ns,0.001919
treehopper_sq-shift,max_delays_ns,0.952
treehopper_sq-shift,period_ns,0.952
treehopper_sq-shift,power_mw,53.451
treehopper_sq-shift,search_rate,3
treehopper_sq-shift,setup_slack_ns,0.047108
treehopper_sq-shift,store_address_rate,2
treehopper_sq-shift,store_data_rate,2
treehopper_sq-shift,synth_cells,71326
treehopper_sq-shift,timed_endpoints,108876
treehopper_sq-shift,wire_length_um,736987
