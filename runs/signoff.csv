name,figure,value
rim,bench_lanes,8
rim,bench_window_cycles,35087
rim,cell_area_um2,4612.67
rim,core_area_um2,17428.5
rim,die_area_um2,18612.6
rim,excepted_endpoints,0
rim,exceptions,2
rim,hold_slack_ns,0.008866
rim,period_ns,0.8889
rim,power_mw,52.5941
rim,setup_slack_ns,0.018162
rim,synth_cells,26873
rim,timed_endpoints,19902
rim,window_cycles_at_8_lanes,35087
rim,wire_length_um,181003
