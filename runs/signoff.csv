name,figure,value
rfc_bank,bench_cycles,4546
rfc_bank,bench_hit_gbps,136.46
rfc_bank,bench_hit_latency_cycles,10
rfc_bank,bench_hit_window_end_ns,3668.6
rfc_bank,bench_hit_window_start_ns,1492.5
rfc_bank,cell_area_um2,2555.39
rfc_bank,core_area_um2,26808.5
rfc_bank,die_area_um2,26808.5
rfc_bank,excepted_endpoints,0
rfc_bank,exceptions,2
rfc_bank,hold_slack_ns,0.004164
rfc_bank,period_ns,0.938
rfc_bank,power_mw,58.0468
rfc_bank,setup_slack_ns,0.020639
rfc_bank,synth_cells,10812
rfc_bank,timed_endpoints,16880
rfc_bank,wire_length_um,417961
rfc_top,bench_cycles,4546
rfc_top,bench_hit_gbps,136.46
rfc_top,bench_hit_latency_cycles,10
rfc_top,bench_hit_window_end_ns,3668.6
rfc_top,bench_hit_window_start_ns,1492.5
rfc_top,cell_area_um2,2996.1
rfc_top,core_area_um2,138429
rfc_top,die_area_um2,138455
rfc_top,excepted_endpoints,1686
rfc_top,exceptions,14
rfc_top,hold_slack_ns,0.008019
rfc_top,max_delays_ns,0.9
rfc_top,period_ns,0.938
rfc_top,power_mw,247.316
rfc_top,setup_slack_ns,0.044919
rfc_top,synth_cells,8541
rfc_top,timed_endpoints,23885
rfc_top,wire_length_um,323417
rfc_top_eco,bench_cycles,4546
rfc_top_eco,bench_hit_gbps,136.46
rfc_top_eco,bench_hit_latency_cycles,10
rfc_top_eco,bench_hit_window_end_ns,3668.6
rfc_top_eco,bench_hit_window_start_ns,1492.5
rfc_top_eco,cell_area_um2,3079.51
rfc_top_eco,core_area_um2,138429
rfc_top_eco,die_area_um2,138455
rfc_top_eco,excepted_endpoints,1682
rfc_top_eco,exceptions,14
rfc_top_eco,hold_slack_ns,0.006975
rfc_top_eco,max_delays_ns,0.9
rfc_top_eco,period_ns,0.938
rfc_top_eco,power_mw,248.82
rfc_top_eco,setup_slack_ns,0.056366
rfc_top_eco,synth_cells,8392
rfc_top_eco,timed_endpoints,23841
rfc_top_eco,wire_length_um,320927
rfc_xbar,bench_cycles,4546
rfc_xbar,bench_hit_gbps,136.46
rfc_xbar,bench_hit_latency_cycles,10
rfc_xbar,bench_hit_window_end_ns,3668.6
rfc_xbar,bench_hit_window_start_ns,1492.5
rfc_xbar,cell_area_um2,4344.5
rfc_xbar,core_area_um2,8536.65
rfc_xbar,die_area_um2,8536.65
rfc_xbar,excepted_endpoints,0
rfc_xbar,exceptions,2
rfc_xbar,hold_slack_ns,0.004172
rfc_xbar,period_ns,0.938
rfc_xbar,power_mw,10.8044
rfc_xbar,setup_slack_ns,0.015753
rfc_xbar,synth_cells,17049
rfc_xbar,timed_endpoints,34668
rfc_xbar,wire_length_um,255158
