name,figure,value
lofa_iwf,bench_lane_beats_256_per_kcycle,1000
lofa_iwf,bench_lane_beats_backpressure_per_kcycle,445
lofa_iwf,bench_lane_beats_one_endpoint_per_kcycle,1000
lofa_iwf,bench_lane_beats_per_kcycle,1000
lofa_iwf,bench_lane_beats_short_per_kcycle,909
lofa_iwf,cell_area_um2,17809.2
lofa_iwf,core_area_um2,244794
lofa_iwf,die_area_um2,244888
lofa_iwf,excepted_endpoints,12
lofa_iwf,exceptions,7
lofa_iwf,hold_slack_ns,0.00952
lofa_iwf,max_delays_ns,0.7407
lofa_iwf,period_ns,0.7407
lofa_iwf,power_mw,213.802
lofa_iwf,setup_slack_ns,0.00042
lofa_iwf,synth_cells,54354
lofa_iwf,timed_endpoints,115433
lofa_iwf,wire_length_um,2.21763e+06
lofa_slice,bench_lane_beats_256_per_kcycle,1000
lofa_slice,bench_lane_beats_backpressure_per_kcycle,445
lofa_slice,bench_lane_beats_one_endpoint_per_kcycle,1000
lofa_slice,bench_lane_beats_per_kcycle,1000
lofa_slice,bench_lane_beats_short_per_kcycle,909
lofa_slice,cell_area_um2,19082.2
lofa_slice,core_area_um2,34538.5
lofa_slice,die_area_um2,34712.1
lofa_slice,excepted_endpoints,0
lofa_slice,exceptions,3
lofa_slice,hold_slack_ns,0.009014
lofa_slice,period_ns,0.7407
lofa_slice,power_mw,101.282
lofa_slice,setup_slack_ns,0.027186
lofa_slice,synth_cells,64306
lofa_slice,timed_endpoints,170540
lofa_slice,wire_length_um,880961
