name,figure,value
gdma,bench_cycles,8192
gdma,bench_miss_extra_cycles,5
gdma,bench_row_bits_per_cycle,1024
gdma,cell_area_um2,16031
gdma,core_area_um2,191553
gdma,die_area_um2,193495
gdma,excepted_endpoints,864
gdma,exceptions,18
gdma,hold_slack_ns,0.009352
gdma,max_delays_ns,11
gdma,period_ns,1
gdma,power_mw,220.714
gdma,setup_slack_ns,0.013191
gdma,synth_cells,49312
gdma,timed_endpoints,102601
gdma,wire_length_um,1.30362e+06
gdma_eco,bench_cycles,8192
gdma_eco,bench_miss_extra_cycles,5
gdma_eco,bench_row_bits_per_cycle,1024
gdma_eco,cell_area_um2,16174.4
gdma_eco,core_area_um2,191553
gdma_eco,die_area_um2,193495
gdma_eco,excepted_endpoints,864
gdma_eco,exceptions,18
gdma_eco,hold_slack_ns,0.009361
gdma_eco,max_delays_ns,11
gdma_eco,period_ns,1
gdma_eco,power_mw,225.878
gdma_eco,setup_slack_ns,0.00684
gdma_eco,synth_cells,49406
gdma_eco,timed_endpoints,102665
gdma_eco,wire_length_um,1.32366e+06
gdma_lane,bench_cycles,8192
gdma_lane,bench_miss_extra_cycles,5
gdma_lane,bench_row_bits_per_cycle,1024
gdma_lane,cell_area_um2,5591.33
gdma_lane,core_area_um2,7860.6
gdma_lane,die_area_um2,8242.25
gdma_lane,excepted_endpoints,744
gdma_lane,exceptions,16
gdma_lane,hold_slack_ns,0.007934
gdma_lane,max_delays_ns,1
gdma_lane,period_ns,1
gdma_lane,power_mw,8.18296
gdma_lane,setup_slack_ns,0.040322
gdma_lane,synth_cells,28731
gdma_lane,timed_endpoints,33119
gdma_lane,wire_length_um,205899
gdma_lane_eco,bench_cycles,8192
gdma_lane_eco,bench_miss_extra_cycles,5
gdma_lane_eco,bench_row_bits_per_cycle,1024
gdma_lane_eco,cell_area_um2,6103.38
gdma_lane_eco,core_area_um2,7860.6
gdma_lane_eco,die_area_um2,8242.25
gdma_lane_eco,excepted_endpoints,748
gdma_lane_eco,exceptions,16
gdma_lane_eco,hold_slack_ns,0.009745
gdma_lane_eco,max_delays_ns,1
gdma_lane_eco,period_ns,1
gdma_lane_eco,power_mw,8.86948
gdma_lane_eco,setup_slack_ns,0.035457
gdma_lane_eco,synth_cells,29602
gdma_lane_eco,timed_endpoints,33738
gdma_lane_eco,wire_length_um,318533
