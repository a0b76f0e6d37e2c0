name,figure,value
pec_history,bench_cycles,18216
pec_history,bench_fill_cycles,107
pec_history,bench_flush_cycles,91
pec_history,bench_measure_end_ns,17054.2
pec_history,bench_measure_start_ns,9346.48
pec_history,bench_throughput_gpix_s,34.006
pec_history,cell_area_um2,4472.33
pec_history,core_area_um2,9872.41
pec_history,die_area_um2,9980.01
pec_history,excepted_endpoints,0
pec_history,exceptions,2
pec_history,hold_slack_ns,0.007768
pec_history,period_ns,0.941
pec_history,power_mw,48.5602
pec_history,setup_slack_ns,0.074501
pec_history,synth_cells,35071
pec_history,timed_endpoints,13486
pec_history,wire_length_um,130042
pec_history_eco,bench_cycles,18267
pec_history_eco,bench_fill_cycles,107
pec_history_eco,bench_flush_cycles,91
pec_history_eco,bench_measure_end_ns,17090
pec_history_eco,bench_measure_start_ns,9382.24
pec_history_eco,bench_throughput_gpix_s,34.006
pec_history_eco,cell_area_um2,4484.62
pec_history_eco,core_area_um2,9845.58
pec_history_eco,die_area_um2,9980.01
pec_history_eco,excepted_endpoints,0
pec_history_eco,exceptions,2
pec_history_eco,hold_slack_ns,0.005328
pec_history_eco,period_ns,0.941
pec_history_eco,power_mw,48.6387
pec_history_eco,setup_slack_ns,0.07079
pec_history_eco,synth_cells,35192
pec_history_eco,timed_endpoints,13626
pec_history_eco,wire_length_um,135184
pec_lane,bench_cycles,18216
pec_lane,bench_fill_cycles,107
pec_lane,bench_flush_cycles,91
pec_lane,bench_measure_end_ns,17054.2
pec_lane,bench_measure_start_ns,9346.48
pec_lane,bench_throughput_gpix_s,34.006
pec_lane,cell_area_um2,3223.27
pec_lane,core_area_um2,10877.1
pec_lane,die_area_um2,10993.2
pec_lane,excepted_endpoints,0
pec_lane,exceptions,2
pec_lane,hold_slack_ns,0.002656
pec_lane,period_ns,0.941
pec_lane,power_mw,54.4518
pec_lane,setup_slack_ns,0.063479
pec_lane,synth_cells,24747
pec_lane,timed_endpoints,11896
pec_lane,wire_length_um,116426
pec_lane_eco,bench_cycles,18267
pec_lane_eco,bench_fill_cycles,107
pec_lane_eco,bench_flush_cycles,91
pec_lane_eco,bench_measure_end_ns,17090
pec_lane_eco,bench_measure_start_ns,9382.24
pec_lane_eco,bench_throughput_gpix_s,34.006
pec_lane_eco,cell_area_um2,3242.39
pec_lane_eco,core_area_um2,10770.1
pec_lane_eco,die_area_um2,10993.2
pec_lane_eco,excepted_endpoints,0
pec_lane_eco,exceptions,2
pec_lane_eco,hold_slack_ns,0.005359
pec_lane_eco,period_ns,0.941
pec_lane_eco,power_mw,54.5335
pec_lane_eco,setup_slack_ns,0.063823
pec_lane_eco,synth_cells,24843
pec_lane_eco,timed_endpoints,11928
pec_lane_eco,wire_length_um,119721
pec_top,bench_cycles,18216
pec_top,bench_fill_cycles,107
pec_top,bench_flush_cycles,91
pec_top,bench_measure_end_ns,17054.2
pec_top,bench_measure_start_ns,9346.48
pec_top,bench_throughput_gpix_s,34.006
pec_top,cell_area_um2,4831.24
pec_top,core_area_um2,128558
pec_top,die_area_um2,132002
pec_top,excepted_endpoints,1732
pec_top,exceptions,18
pec_top,hold_slack_ns,0.006169
pec_top,max_delays_ns,3.441
pec_top,period_ns,0.941
pec_top,power_mw,273.942
pec_top,setup_slack_ns,0.036018
pec_top,synth_cells,19306
pec_top,timed_endpoints,34562
pec_top,wire_length_um,339445
pec_top_eco,bench_cycles,18267
pec_top_eco,bench_fill_cycles,107
pec_top_eco,bench_flush_cycles,91
pec_top_eco,bench_measure_end_ns,17090
pec_top_eco,bench_measure_start_ns,9382.24
pec_top_eco,bench_throughput_gpix_s,34.006
pec_top_eco,cell_area_um2,4844.38
pec_top_eco,core_area_um2,128558
pec_top_eco,die_area_um2,132002
pec_top_eco,excepted_endpoints,1780
pec_top_eco,exceptions,18
pec_top_eco,hold_slack_ns,0.006059
pec_top_eco,max_delays_ns,3.441
pec_top_eco,period_ns,0.941
pec_top_eco,power_mw,274.311
pec_top_eco,setup_slack_ns,0.036835
pec_top_eco,synth_cells,19426
pec_top_eco,timed_endpoints,34618
pec_top_eco,wire_length_um,345103
