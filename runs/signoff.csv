name,figure,value
ebro_chase,bench_cycles,1141
ebro_chase,bench_output_bits_per_cycle,256
ebro_chase,bench_workload_end_ns,773
ebro_chase,bench_workload_start_ns,322
ebro_chase,cell_area_um2,3223.13
ebro_chase,core_area_um2,26444.6
ebro_chase,die_area_um2,27188.8
ebro_chase,excepted_endpoints,0
ebro_chase,exceptions,2
ebro_chase,hold_slack_ns,0.01072
ebro_chase,period_ns,0.941
ebro_chase,power_mw,64.1335
ebro_chase,setup_slack_ns,0.022222
ebro_chase,synth_cells,22584
ebro_chase,timed_endpoints,12632
ebro_chase,wire_length_um,410664
ebro_lane,bench_cycles,1141
ebro_lane,bench_output_bits_per_cycle,256
ebro_lane,bench_workload_end_ns,773
ebro_lane,bench_workload_start_ns,322
ebro_lane,cell_area_um2,7201.83
ebro_lane,core_area_um2,12737.1
ebro_lane,die_area_um2,13349.4
ebro_lane,excepted_endpoints,0
ebro_lane,exceptions,2
ebro_lane,hold_slack_ns,0.009898
ebro_lane,period_ns,0.941
ebro_lane,power_mw,30.9634
ebro_lane,setup_slack_ns,0.045037
ebro_lane,synth_cells,52394
ebro_lane,timed_endpoints,24740
ebro_lane,wire_length_um,428441
