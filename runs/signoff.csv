name,figure,value
ebro_chase,bench_cycles,1141
ebro_chase,bench_held_decodes,54
ebro_chase,bench_output_bits_per_cycle,256
ebro_chase,bench_workload_end_ns,771
ebro_chase,bench_workload_start_ns,320
ebro_chase,cell_area_um2,3230.52
ebro_chase,core_area_um2,26444.6
ebro_chase,die_area_um2,27188.8
ebro_chase,excepted_endpoints,0
ebro_chase,exceptions,2
ebro_chase,hold_slack_ns,0.009929
ebro_chase,period_ns,0.941
ebro_chase,power_mw,64.2754
ebro_chase,setup_slack_ns,0.008295
ebro_chase,synth_cells,22492
ebro_chase,timed_endpoints,12632
ebro_chase,wire_length_um,407989
ebro_fec,bench_cycles,1141
ebro_fec,bench_held_decodes,54
ebro_fec,bench_output_bits_per_cycle,256
ebro_fec,bench_workload_end_ns,771
ebro_fec,bench_workload_start_ns,320
ebro_fec,cell_area_um2,3381.13
ebro_fec,core_area_um2,115720
ebro_fec,die_area_um2,117236
ebro_fec,excepted_endpoints,294
ebro_fec,exceptions,11
ebro_fec,hold_slack_ns,0.010026
ebro_fec,max_delays_ns,11.441
ebro_fec,period_ns,0.941
ebro_fec,power_mw,201.5
ebro_fec,setup_slack_ns,0.031847
ebro_fec,synth_cells,9059
ebro_fec,timed_endpoints,21620
ebro_fec,wire_length_um,327065
ebro_fec_eco,bench_cycles,1141
ebro_fec_eco,bench_held_decodes,54
ebro_fec_eco,bench_output_bits_per_cycle,256
ebro_fec_eco,bench_workload_end_ns,773
ebro_fec_eco,bench_workload_start_ns,322
ebro_fec_eco,cell_area_um2,3413.29
ebro_fec_eco,core_area_um2,115720
ebro_fec_eco,die_area_um2,117236
ebro_fec_eco,excepted_endpoints,290
ebro_fec_eco,exceptions,11
ebro_fec_eco,hold_slack_ns,0.011265
ebro_fec_eco,max_delays_ns,11.441
ebro_fec_eco,period_ns,0.941
ebro_fec_eco,power_mw,203.492
ebro_fec_eco,setup_slack_ns,0.023928
ebro_fec_eco,synth_cells,9060
ebro_fec_eco,timed_endpoints,21619
ebro_fec_eco,wire_length_um,332871
ebro_lane,bench_cycles,1141
ebro_lane,bench_held_decodes,54
ebro_lane,bench_output_bits_per_cycle,256
ebro_lane,bench_workload_end_ns,771
ebro_lane,bench_workload_start_ns,320
ebro_lane,cell_area_um2,7999.61
ebro_lane,core_area_um2,12737.1
ebro_lane,die_area_um2,13349.4
ebro_lane,excepted_endpoints,0
ebro_lane,exceptions,2
ebro_lane,hold_slack_ns,0.012065
ebro_lane,period_ns,0.941
ebro_lane,power_mw,31.1524
ebro_lane,setup_slack_ns,0.016582
ebro_lane,synth_cells,59521
ebro_lane,timed_endpoints,26276
ebro_lane,wire_length_um,430243
ebro_lane_eco,bench_cycles,1141
ebro_lane_eco,bench_held_decodes,54
ebro_lane_eco,bench_output_bits_per_cycle,256
ebro_lane_eco,bench_workload_end_ns,773
ebro_lane_eco,bench_workload_start_ns,322
ebro_lane_eco,cell_area_um2,8570.08
ebro_lane_eco,core_area_um2,12737.1
ebro_lane_eco,die_area_um2,13349.4
ebro_lane_eco,excepted_endpoints,0
ebro_lane_eco,exceptions,2
ebro_lane_eco,hold_slack_ns,0.004771
ebro_lane_eco,period_ns,0.941
ebro_lane_eco,power_mw,31.6162
ebro_lane_eco,setup_slack_ns,0.000847
ebro_lane_eco,synth_cells,59642
ebro_lane_eco,timed_endpoints,26276
ebro_lane_eco,wire_length_um,577309
