name,figure,value
treehopper_sq,bench_drains,1200
treehopper_sq,bench_load_result_cycles,6
treehopper_sq,bench_searches,3600
treehopper_sq,bench_store_addresses,2400
treehopper_sq,bench_store_data,2400
treehopper_sq,bench_window_cycles,1200
treehopper_sq,cell_area_um2,12765.9
treehopper_sq,core_area_um2,27703.3
treehopper_sq,die_area_um2,28776.9
treehopper_sq,drain_rate,1
treehopper_sq,excepted_endpoints,272
treehopper_sq,exceptions,13
treehopper_sq,hold_slack_ns,0.009644
treehopper_sq,max_delays_ns,0.952
treehopper_sq,period_ns,0.952
treehopper_sq,power_mw,97.1352
treehopper_sq,search_rate,3
treehopper_sq,setup_slack_ns,0.024337
treehopper_sq,store_address_rate,2
treehopper_sq,store_data_rate,2
treehopper_sq,synth_cells,71452
treehopper_sq,timed_endpoints,94474
treehopper_sq,wire_length_um,736399
