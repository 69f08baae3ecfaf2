name,figure,value
rfc_bank,bench_cycles,4546
rfc_bank,bench_hit_gbps,136.46
rfc_bank,bench_hit_latency_cycles,10
rfc_bank,bench_hit_window_end_ns,3668.6
rfc_bank,bench_hit_window_start_ns,1492.5
rfc_bank,cell_area_um2,2775.62
rfc_bank,core_area_um2,26808.5
rfc_bank,die_area_um2,26808.5
rfc_bank,excepted_endpoints,0
rfc_bank,exceptions,2
rfc_bank,hold_slack_ns,0.009089
rfc_bank,period_ns,0.938
rfc_bank,power_mw,58.4648
rfc_bank,setup_slack_ns,0.018198
rfc_bank,synth_cells,10812
rfc_bank,timed_endpoints,16880
rfc_bank,wire_length_um,424680
rfc_xbar,bench_cycles,4546
rfc_xbar,bench_hit_gbps,136.46
rfc_xbar,bench_hit_latency_cycles,10
rfc_xbar,bench_hit_window_end_ns,3668.6
rfc_xbar,bench_hit_window_start_ns,1492.5
rfc_xbar,cell_area_um2,5116.46
rfc_xbar,core_area_um2,15376.4
rfc_xbar,die_area_um2,15376.4
rfc_xbar,excepted_endpoints,0
rfc_xbar,exceptions,2
rfc_xbar,hold_slack_ns,0.006787
rfc_xbar,period_ns,0.938
rfc_xbar,power_mw,12.6803
rfc_xbar,setup_slack_ns,0.041082
rfc_xbar,synth_cells,17049
rfc_xbar,timed_endpoints,34668
rfc_xbar,wire_length_um,320044
