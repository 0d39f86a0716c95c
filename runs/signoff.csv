name,figure,value
waxwing,bench_cycles,8224
waxwing,bench_forward_latency_cycles,6
waxwing,bench_throughput_gbps,54.42
waxwing,cell_area_um2,10822.5
waxwing,core_area_um2,21161.3
waxwing,die_area_um2,21808.8
waxwing,excepted_endpoints,5744
waxwing,exceptions,8
waxwing,hold_slack_ns,0.001554
waxwing,max_delays_ns,4.6
waxwing,period_ns,1.176
waxwing,power_mw,65.9944
waxwing,setup_slack_ns,0.01213
waxwing,synth_cells,49498
waxwing,timed_endpoints,68100
waxwing,wire_length_um,540773
