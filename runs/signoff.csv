name,figure,value
erg,bench_frame_cycles,1302
erg,bench_latency_cycles,1160
erg,bench_pass_cycles,31252
erg,bench_window_end_ns,731873
erg,bench_window_start_ns,419393
erg,cell_area_um2,457222
erg,core_area_um2,7.585e+06
erg,die_area_um2,7.84166e+06
erg,excepted_endpoints,13960
erg,exceptions,19
erg,hold_slack_ns,0.024909
erg,max_delays_ns,18
erg,period_ns,8
erg,power_mw,283.271
erg,setup_slack_ns,0.018158
erg,synth_cells,13448
erg,timed_endpoints,44583
erg,wire_length_um,1.52242e+06
erg_part,bench_frame_cycles,1302
erg_part,bench_latency_cycles,1160
erg_part,bench_pass_cycles,31252
erg_part,bench_window_end_ns,731873
erg_part,bench_window_start_ns,419393
erg_part,cell_area_um2,679230
erg_part,core_area_um2,1.68331e+06
erg_part,die_area_um2,1.71639e+06
erg_part,excepted_endpoints,3078
erg_part,exceptions,11
erg_part,hold_slack_ns,0.086708
erg_part,max_delays_ns,8
erg_part,period_ns,8
erg_part,power_mw,68.3667
erg_part,setup_slack_ns,0.36887
erg_part,synth_cells,27397
erg_part,timed_endpoints,50107
erg_part,wire_length_um,1.623e+06
