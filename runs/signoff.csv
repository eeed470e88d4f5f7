name,figure,value
ebc_partition,bench_bricks_per_kcycle,2700
ebc_partition,bench_cycles,18172
ebc_partition,bench_workload_end_ns,17081
ebc_partition,bench_workload_start_ns,9423
ebc_partition,cell_area_um2,6806.79
ebc_partition,core_area_um2,23444.6
ebc_partition,die_area_um2,23514.6
ebc_partition,excepted_endpoints,0
ebc_partition,exceptions,2
ebc_partition,hold_slack_ns,0.004124
ebc_partition,period_ns,0.941
ebc_partition,power_mw,54.4043
ebc_partition,setup_slack_ns,0.031006
ebc_partition,synth_cells,27360
ebc_partition,timed_endpoints,45256
ebc_partition,wire_length_um,292663
tehachapi_ebc,bench_bricks_per_kcycle,2700
tehachapi_ebc,bench_cycles,18172
tehachapi_ebc,bench_workload_end_ns,17081
tehachapi_ebc,bench_workload_start_ns,9423
tehachapi_ebc,cell_area_um2,3411.27
tehachapi_ebc,core_area_um2,131607
tehachapi_ebc,die_area_um2,131607
tehachapi_ebc,excepted_endpoints,0
tehachapi_ebc,exceptions,2
tehachapi_ebc,hold_slack_ns,0.007701
tehachapi_ebc,period_ns,0.941
tehachapi_ebc,power_mw,262.214
tehachapi_ebc,setup_slack_ns,0.025086
tehachapi_ebc,synth_cells,15793
tehachapi_ebc,timed_endpoints,18812
tehachapi_ebc,wire_length_um,689639
