name,figure,value
ldpc_decoder,bench_frame_interval_cycles,1312
ldpc_decoder,bench_latency_cycles,2499
ldpc_decoder,cell_area_um2,8717.56
ldpc_decoder,core_area_um2,35677.5
ldpc_decoder,die_area_um2,37372.8
ldpc_decoder,excepted_endpoints,4
ldpc_decoder,exceptions,10
ldpc_decoder,hold_slack_ns,0.011628
ldpc_decoder,max_delays_ns,2.4
ldpc_decoder,period_ns,0.8
ldpc_decoder,power_mw,46.5286
ldpc_decoder,setup_slack_ns,0.021622
ldpc_decoder,synth_cells,45489
ldpc_decoder,timed_endpoints,53740
ldpc_decoder,wire_length_um,473374
ldpc_decoder_1g1,bench_frame_interval_cycles,1312
ldpc_decoder_1g1,bench_latency_cycles,2499
ldpc_decoder_1g1,cell_area_um2,8717.56
ldpc_decoder_1g1,core_area_um2,35677.5
ldpc_decoder_1g1,die_area_um2,37372.8
ldpc_decoder_1g1,excepted_endpoints,4
ldpc_decoder_1g1,exceptions,10
ldpc_decoder_1g1,hold_slack_ns,0.011628
ldpc_decoder_1g1,max_delays_ns,2.727
ldpc_decoder_1g1,period_ns,0.909
ldpc_decoder_1g1,power_mw,43.2018
ldpc_decoder_1g1,setup_slack_ns,0.130622
ldpc_decoder_1g1,synth_cells,45489
ldpc_decoder_1g1,timed_endpoints,53740
ldpc_decoder_1g1,wire_length_um,473374
ldpc_decoder_eco,bench_frame_interval_cycles,1302
ldpc_decoder_eco,bench_latency_cycles,2499
ldpc_decoder_eco,cell_area_um2,8859.45
ldpc_decoder_eco,core_area_um2,35677.5
ldpc_decoder_eco,die_area_um2,37372.8
ldpc_decoder_eco,excepted_endpoints,4
ldpc_decoder_eco,exceptions,10
ldpc_decoder_eco,hold_slack_ns,0.016731
ldpc_decoder_eco,max_delays_ns,2.727
ldpc_decoder_eco,period_ns,0.909
ldpc_decoder_eco,power_mw,43.3259
ldpc_decoder_eco,setup_slack_ns,0.030357
ldpc_decoder_eco,synth_cells,45549
ldpc_decoder_eco,timed_endpoints,53726
ldpc_decoder_eco,wire_length_um,468133
