name,figure,value
ldpc_dec,bench_check_interval_cycles,8
ldpc_dec,bench_cycles,53086
ldpc_dec,bench_iteration_cycles,1054
ldpc_dec,bench_round_trip_cycles,22
ldpc_dec,bench_throughput_mbps,1043.1
ldpc_dec,cell_area_um2,9625.03
ldpc_dec,core_area_um2,24877
ldpc_dec,die_area_um2,26276.7
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,2
ldpc_dec,hold_slack_ns,0.002704
ldpc_dec,period_ns,1.111
ldpc_dec,power_mw,44.3428
ldpc_dec,setup_slack_ns,0.057331
ldpc_dec,synth_cells,55179
ldpc_dec,timed_endpoints,53006
ldpc_dec,wire_length_um,556097
ldpc_dec_dual,bench_check_interval_cycles,8
ldpc_dec_dual,bench_cycles,27886
ldpc_dec_dual,bench_iteration_cycles,550
ldpc_dec_dual,bench_round_trip_cycles,22
ldpc_dec_dual,bench_throughput_mbps,1988.3
ldpc_dec_dual,cell_area_um2,17106
ldpc_dec_dual,core_area_um2,36597
ldpc_dec_dual,die_area_um2,38295.2
ldpc_dec_dual,excepted_endpoints,0
ldpc_dec_dual,exceptions,2
ldpc_dec_dual,hold_slack_ns,0.00489
ldpc_dec_dual,period_ns,1.111
ldpc_dec_dual,power_mw,54.9166
ldpc_dec_dual,setup_slack_ns,0.076654
ldpc_dec_dual,synth_cells,100264
ldpc_dec_dual,timed_endpoints,88452
ldpc_dec_dual,wire_length_um,998896
ldpc_dec_eco1,bench_check_interval_cycles,8
ldpc_dec_eco1,bench_cycles,53086
ldpc_dec_eco1,bench_iteration_cycles,1054
ldpc_dec_eco1,bench_round_trip_cycles,22
ldpc_dec_eco1,bench_throughput_mbps,1043.1
ldpc_dec_eco1,cell_area_um2,9990.06
ldpc_dec_eco1,core_area_um2,24877
ldpc_dec_eco1,die_area_um2,26276.7
ldpc_dec_eco1,excepted_endpoints,0
ldpc_dec_eco1,exceptions,2
ldpc_dec_eco1,hold_slack_ns,0.008864
ldpc_dec_eco1,period_ns,1.111
ldpc_dec_eco1,power_mw,45.5661
ldpc_dec_eco1,setup_slack_ns,0.046456
ldpc_dec_eco1,synth_cells,57762
ldpc_dec_eco1,timed_endpoints,52414
ldpc_dec_eco1,wire_length_um,522820
