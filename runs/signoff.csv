name,figure,value
ldpc_decoder,bench_frame_interval_cycles,1302
ldpc_decoder,bench_latency_cycles,2499
ldpc_decoder,cell_area_um2,8742.98
ldpc_decoder,core_area_um2,35677.5
ldpc_decoder,die_area_um2,37372.8
ldpc_decoder,excepted_endpoints,4
ldpc_decoder,exceptions,10
ldpc_decoder,hold_slack_ns,0.011737
ldpc_decoder,max_delays_ns,2.727
ldpc_decoder,period_ns,0.909
ldpc_decoder,power_mw,42.9805
ldpc_decoder,setup_slack_ns,0.079702
ldpc_decoder,synth_cells,45549
ldpc_decoder,timed_endpoints,53726
ldpc_decoder,wire_length_um,465587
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
