name,figure,value
gummite_dde,bench_cycles,5.90472e+06
gummite_dde,bench_frame_rate_fps,338.53
gummite_dde,bench_holdoff_cycles,3864
gummite_dde,bench_latency_cycles,23
gummite_dde,cell_area_um2,8537.7
gummite_dde,core_area_um2,28606.6
gummite_dde,die_area_um2,30175.2
gummite_dde,excepted_endpoints,2
gummite_dde,exceptions,5
gummite_dde,hold_slack_ns,0.013112
gummite_dde,max_delays_ns,1
gummite_dde,period_ns,1
gummite_dde,power_mw,87.6983
gummite_dde,setup_slack_ns,0.017917
gummite_dde,synth_cells,45186
gummite_dde,timed_endpoints,42893
gummite_dde,wire_length_um,317255
gummite_dde_codeclip,bench_cycles,5.90472e+06
gummite_dde_codeclip,bench_frame_rate_fps,406.4
gummite_dde_codeclip,bench_holdoff_cycles,3864
gummite_dde_codeclip,bench_latency_cycles,23
gummite_dde_codeclip,cell_area_um2,9490.44
gummite_dde_codeclip,core_area_um2,28606.6
gummite_dde_codeclip,die_area_um2,30175.2
gummite_dde_codeclip,excepted_endpoints,2
gummite_dde_codeclip,exceptions,5
gummite_dde_codeclip,hold_slack_ns,0.008682
gummite_dde_codeclip,max_delays_ns,0.833
gummite_dde_codeclip,period_ns,0.833
gummite_dde_codeclip,power_mw,42.013
gummite_dde_codeclip,setup_slack_ns,0.010116
gummite_dde_codeclip,synth_cells,48088
gummite_dde_codeclip,timed_endpoints,43077
gummite_dde_codeclip,wire_length_um,333886
gummite_dde_eco,bench_cycles,5.90472e+06
gummite_dde_eco,bench_frame_rate_fps,338.53
gummite_dde_eco,bench_holdoff_cycles,3864
gummite_dde_eco,bench_latency_cycles,23
gummite_dde_eco,cell_area_um2,8539.17
gummite_dde_eco,core_area_um2,28606.6
gummite_dde_eco,die_area_um2,30175.2
gummite_dde_eco,excepted_endpoints,2
gummite_dde_eco,exceptions,5
gummite_dde_eco,hold_slack_ns,0.008112
gummite_dde_eco,max_delays_ns,1
gummite_dde_eco,period_ns,1
gummite_dde_eco,power_mw,87.7008
gummite_dde_eco,setup_slack_ns,0.017913
gummite_dde_eco,synth_cells,61539
gummite_dde_eco,timed_endpoints,42893
gummite_dde_eco,wire_length_um,317259
gummite_dde_edgefix,bench_cycles,5.90472e+06
gummite_dde_edgefix,bench_frame_rate_fps,338.53
gummite_dde_edgefix,bench_holdoff_cycles,3864
gummite_dde_edgefix,bench_latency_cycles,23
gummite_dde_edgefix,cell_area_um2,8678.77
gummite_dde_edgefix,core_area_um2,28606.6
gummite_dde_edgefix,die_area_um2,30175.2
gummite_dde_edgefix,excepted_endpoints,2
gummite_dde_edgefix,exceptions,5
gummite_dde_edgefix,hold_slack_ns,0.007638
gummite_dde_edgefix,max_delays_ns,1
gummite_dde_edgefix,period_ns,1
gummite_dde_edgefix,power_mw,87.7266
gummite_dde_edgefix,setup_slack_ns,0.023302
gummite_dde_edgefix,synth_cells,45832
gummite_dde_edgefix,timed_endpoints,42893
gummite_dde_edgefix,wire_length_um,340402
gummite_dde_fast,bench_cycles,5.90472e+06
gummite_dde_fast,bench_frame_rate_fps,406.4
gummite_dde_fast,bench_holdoff_cycles,3864
gummite_dde_fast,bench_latency_cycles,23
gummite_dde_fast,cell_area_um2,9423.62
gummite_dde_fast,core_area_um2,28606.6
gummite_dde_fast,die_area_um2,30175.2
gummite_dde_fast,excepted_endpoints,2
gummite_dde_fast,exceptions,5
gummite_dde_fast,hold_slack_ns,0.010177
gummite_dde_fast,max_delays_ns,0.833
gummite_dde_fast,period_ns,0.833
gummite_dde_fast,power_mw,42.0541
gummite_dde_fast,setup_slack_ns,0.01343
gummite_dde_fast,synth_cells,48183
gummite_dde_fast,timed_endpoints,43077
gummite_dde_fast,wire_length_um,332838
gummite_dde_lp,bench_cycles,5.90472e+06
gummite_dde_lp,bench_frame_rate_fps,338.53
gummite_dde_lp,bench_holdoff_cycles,3864
gummite_dde_lp,bench_latency_cycles,23
gummite_dde_lp,cell_area_um2,9176.05
gummite_dde_lp,core_area_um2,28606.6
gummite_dde_lp,die_area_um2,30175.2
gummite_dde_lp,excepted_endpoints,2
gummite_dde_lp,exceptions,5
gummite_dde_lp,hold_slack_ns,0.010208
gummite_dde_lp,max_delays_ns,1
gummite_dde_lp,period_ns,1
gummite_dde_lp,power_mw,34.9316
gummite_dde_lp,setup_slack_ns,0.025309
gummite_dde_lp,synth_cells,46913
gummite_dde_lp,timed_endpoints,43077
gummite_dde_lp,wire_length_um,336656
