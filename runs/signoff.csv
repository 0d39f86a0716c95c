name,figure,value
waxwing,bench_cycles,8224
waxwing,bench_forward_latency_cycles,6
waxwing,bench_throughput_gbps,54.42
waxwing,cell_area_um2,10747.2
waxwing,core_area_um2,21161.3
waxwing,die_area_um2,21808.8
waxwing,excepted_endpoints,5744
waxwing,exceptions,8
waxwing,hold_slack_ns,0.004543
waxwing,max_delays_ns,4.6
waxwing,period_ns,1.176
waxwing,power_mw,40.5793
waxwing,setup_slack_ns,0.004186
waxwing,synth_cells,49518
waxwing,timed_endpoints,68140
waxwing,wire_length_um,557202
waxwing_b1,bench_cycles,8184
waxwing_b1,bench_forward_latency_cycles,6
waxwing_b1,bench_throughput_gbps,54.42
waxwing_b1,cell_area_um2,10747.2
waxwing_b1,core_area_um2,21161.3
waxwing_b1,die_area_um2,21808.8
waxwing_b1,excepted_endpoints,5746
waxwing_b1,exceptions,8
waxwing_b1,hold_slack_ns,0.004549
waxwing_b1,max_delays_ns,4.6
waxwing_b1,period_ns,1.176
waxwing_b1,power_mw,40.1599
waxwing_b1,setup_slack_ns,0.005033
waxwing_b1,synth_cells,48844
waxwing_b1,timed_endpoints,68142
waxwing_b1,wire_length_um,557479
