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
