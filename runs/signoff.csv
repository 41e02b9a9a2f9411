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
rim_1200,bench_lanes,8
rim_1200,bench_window_cycles,35087
rim_1200,cell_area_um2,4780.69
rim_1200,core_area_um2,17428.5
rim_1200,die_area_um2,18612.6
rim_1200,excepted_endpoints,0
rim_1200,exceptions,2
rim_1200,hold_slack_ns,0.00951
rim_1200,period_ns,0.8333
rim_1200,power_mw,56.1922
rim_1200,setup_slack_ns,0.009312
rim_1200,synth_cells,27448
rim_1200,timed_endpoints,19910
rim_1200,window_cycles_at_8_lanes,35087
rim_1200,wire_length_um,185902
rim_1rw,bench_lanes,8
rim_1rw,bench_window_cycles,35087
rim_1rw,cell_area_um2,4931.58
rim_1rw,core_area_um2,17428.5
rim_1rw,die_area_um2,18612.6
rim_1rw,excepted_endpoints,0
rim_1rw,exceptions,2
rim_1rw,hold_slack_ns,0.008608
rim_1rw,period_ns,0.8889
rim_1rw,power_mw,76.4536
rim_1rw,setup_slack_ns,0.016737
rim_1rw,synth_cells,27941
rim_1rw,timed_endpoints,22072
rim_1rw,window_cycles_at_8_lanes,35087
rim_1rw,wire_length_um,205959
rim_eco1,bench_lanes,8
rim_eco1,bench_window_cycles,35087
rim_eco1,cell_area_um2,4619.85
rim_eco1,core_area_um2,17428.5
rim_eco1,die_area_um2,18612.6
rim_eco1,excepted_endpoints,0
rim_eco1,exceptions,2
rim_eco1,hold_slack_ns,0.008799
rim_eco1,period_ns,0.8889
rim_eco1,power_mw,52.5978
rim_eco1,setup_slack_ns,0.01816
rim_eco1,synth_cells,26810
rim_eco1,timed_endpoints,19910
rim_eco1,window_cycles_at_8_lanes,35087
rim_eco1,wire_length_um,181514
rim_eco2,bench_lanes,8
rim_eco2,bench_window_cycles,35087
rim_eco2,cell_area_um2,4706.76
rim_eco2,core_area_um2,17428.5
rim_eco2,die_area_um2,18612.6
rim_eco2,excepted_endpoints,0
rim_eco2,exceptions,2
rim_eco2,hold_slack_ns,0.008862
rim_eco2,period_ns,0.8889
rim_eco2,power_mw,52.7378
rim_eco2,setup_slack_ns,0.015357
rim_eco2,synth_cells,27083
rim_eco2,timed_endpoints,20048
rim_eco2,window_cycles_at_8_lanes,35087
rim_eco2,wire_length_um,182905
rim_lp,bench_lanes,8
rim_lp,bench_window_cycles,35087
rim_lp,cell_area_um2,4635.99
rim_lp,core_area_um2,17428.5
rim_lp,die_area_um2,18612.6
rim_lp,excepted_endpoints,0
rim_lp,exceptions,2
rim_lp,hold_slack_ns,0.008861
rim_lp,period_ns,0.8889
rim_lp,power_mw,26.7005
rim_lp,setup_slack_ns,0.020307
rim_lp,synth_cells,26283
rim_lp,timed_endpoints,20136
rim_lp,window_cycles_at_8_lanes,35087
rim_lp,wire_length_um,185602
rim_portrait,bench_lanes,8
rim_portrait,bench_window_cycles,35087
rim_portrait,cell_area_um2,4698.81
rim_portrait,core_area_um2,17422.7
rim_portrait,die_area_um2,18606.6
rim_portrait,excepted_endpoints,0
rim_portrait,exceptions,2
rim_portrait,hold_slack_ns,0.009638
rim_portrait,period_ns,0.8889
rim_portrait,power_mw,52.773
rim_portrait,setup_slack_ns,0.016234
rim_portrait,synth_cells,26810
rim_portrait,timed_endpoints,19910
rim_portrait,window_cycles_at_8_lanes,35087
rim_portrait,wire_length_um,191991
rim_spare,bench_lanes,8
rim_spare,bench_window_cycles,35087
rim_spare,cell_area_um2,4706.76
rim_spare,core_area_um2,17428.5
rim_spare,die_area_um2,18612.6
rim_spare,excepted_endpoints,0
rim_spare,exceptions,2
rim_spare,hold_slack_ns,0.008936
rim_spare,period_ns,0.8889
rim_spare,power_mw,52.7375
rim_spare,setup_slack_ns,0.015356
rim_spare,synth_cells,26810
rim_spare,timed_endpoints,20046
rim_spare,window_cycles_at_8_lanes,35087
rim_spare,wire_length_um,182692
