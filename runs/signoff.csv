name,figure,value
lofa_iwf,bench_lane_beats_256_per_kcycle,1000
lofa_iwf,bench_lane_beats_backpressure_per_kcycle,445
lofa_iwf,bench_lane_beats_one_endpoint_per_kcycle,1000
lofa_iwf,bench_lane_beats_per_kcycle,1000
lofa_iwf,bench_lane_beats_short_per_kcycle,908
lofa_iwf,cell_area_um2,17798.7
lofa_iwf,core_area_um2,255738
lofa_iwf,die_area_um2,255893
lofa_iwf,excepted_endpoints,48
lofa_iwf,exceptions,9
lofa_iwf,hold_slack_ns,0.009868
lofa_iwf,max_delays_ns,0.7407
lofa_iwf,period_ns,0.7407
lofa_iwf,power_mw,621.989
lofa_iwf,setup_slack_ns,0.017032
lofa_iwf,synth_cells,54651
lofa_iwf,timed_endpoints,115381
lofa_iwf,wire_length_um,2.13726e+06
lofa_iwf_b0,bench_lane_beats_256_per_kcycle,1000
lofa_iwf_b0,bench_lane_beats_backpressure_per_kcycle,445
lofa_iwf_b0,bench_lane_beats_one_endpoint_per_kcycle,1000
lofa_iwf_b0,bench_lane_beats_per_kcycle,1000
lofa_iwf_b0,bench_lane_beats_short_per_kcycle,908
lofa_iwf_b0,cell_area_um2,17816.3
lofa_iwf_b0,core_area_um2,255738
lofa_iwf_b0,die_area_um2,255893
lofa_iwf_b0,excepted_endpoints,48
lofa_iwf_b0,exceptions,9
lofa_iwf_b0,hold_slack_ns,0.004868
lofa_iwf_b0,max_delays_ns,0.7407
lofa_iwf_b0,period_ns,0.7407
lofa_iwf_b0,power_mw,622.025
lofa_iwf_b0,setup_slack_ns,0.017003
lofa_iwf_b0,synth_cells,54651
lofa_iwf_b0,timed_endpoints,115381
lofa_iwf_b0,wire_length_um,2.13739e+06
lofa_slice,bench_lane_beats_256_per_kcycle,1000
lofa_slice,bench_lane_beats_backpressure_per_kcycle,445
lofa_slice,bench_lane_beats_one_endpoint_per_kcycle,1000
lofa_slice,bench_lane_beats_per_kcycle,1000
lofa_slice,bench_lane_beats_short_per_kcycle,908
lofa_slice,cell_area_um2,19093.9
lofa_slice,core_area_um2,34663.1
lofa_slice,die_area_um2,34840.8
lofa_slice,excepted_endpoints,0
lofa_slice,exceptions,3
lofa_slice,hold_slack_ns,0.007036
lofa_slice,period_ns,0.7407
lofa_slice,power_mw,101.448
lofa_slice,setup_slack_ns,0.013212
lofa_slice,synth_cells,64306
lofa_slice,timed_endpoints,170540
lofa_slice,wire_length_um,885665
lofa_slice_b0,bench_lane_beats_256_per_kcycle,1000
lofa_slice_b0,bench_lane_beats_backpressure_per_kcycle,445
lofa_slice_b0,bench_lane_beats_one_endpoint_per_kcycle,1000
lofa_slice_b0,bench_lane_beats_per_kcycle,1000
lofa_slice_b0,bench_lane_beats_short_per_kcycle,908
lofa_slice_b0,cell_area_um2,19099
lofa_slice_b0,core_area_um2,34663.1
lofa_slice_b0,die_area_um2,34840.8
lofa_slice_b0,excepted_endpoints,0
lofa_slice_b0,exceptions,3
lofa_slice_b0,hold_slack_ns,0.00335
lofa_slice_b0,period_ns,0.7407
lofa_slice_b0,power_mw,101.454
lofa_slice_b0,setup_slack_ns,0.013672
lofa_slice_b0,synth_cells,64306
lofa_slice_b0,timed_endpoints,170540
lofa_slice_b0,wire_length_um,885889
