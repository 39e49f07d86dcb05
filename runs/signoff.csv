name,figure,value
betony_pi,bench_beats_per_cycle,0.9965
betony_pi,bench_cycles,9129
betony_pi,bench_latency_beats_ahead_of_held_metadata,0
betony_pi,bench_latency_judged_beats,6181
betony_pi,bench_latency_max_cycles,12
betony_pi,bench_latency_min_cycles,11
betony_pi,bench_latency_over_limit_beats,0
betony_pi,bench_latency_unjudged_beats,0
betony_pi,bench_latency_unjudged_max_cycles,0
betony_pi,cell_area_um2,32235.4
betony_pi,core_area_um2,72979.4
betony_pi,die_area_um2,75396.9
betony_pi,excepted_endpoints,7874
betony_pi,exceptions,16
betony_pi,hold_slack_ns,0.000765
betony_pi,max_delays_ns,10.678
betony_pi,period_ns,0.678
betony_pi,power_mw,278.123
betony_pi,setup_slack_ns,0.002631
betony_pi,synth_cells,153035
betony_pi,timed_endpoints,167604
betony_pi,wire_length_um,2.05167e+06
betony_pi_revised,bench_beats_per_cycle,0.9965
betony_pi_revised,bench_cycles,9129
betony_pi_revised,bench_latency_beats_ahead_of_held_metadata,0
betony_pi_revised,bench_latency_judged_beats,6181
betony_pi_revised,bench_latency_max_cycles,12
betony_pi_revised,bench_latency_min_cycles,11
betony_pi_revised,bench_latency_over_limit_beats,0
betony_pi_revised,bench_latency_unjudged_beats,0
betony_pi_revised,bench_latency_unjudged_max_cycles,0
betony_pi_revised,cell_area_um2,31410.2
betony_pi_revised,core_area_um2,69277.4
betony_pi_revised,die_area_um2,71620
betony_pi_revised,excepted_endpoints,7834
betony_pi_revised,exceptions,16
betony_pi_revised,hold_slack_ns,0.00284
betony_pi_revised,max_delays_ns,10.678
betony_pi_revised,period_ns,0.678
betony_pi_revised,power_mw,275.69
betony_pi_revised,setup_slack_ns,0.002025
betony_pi_revised,synth_cells,157204
betony_pi_revised,timed_endpoints,167100
betony_pi_revised,wire_length_um,1.89985e+06
