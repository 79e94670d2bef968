name,figure,value
teesta_sdu,bench_cycles,24000
teesta_sdu,bench_temporal_latency_cycles,14
teesta_sdu,bench_worst_ctu_cycles,7781
teesta_sdu,cell_area_um2,28161.5
teesta_sdu,core_area_um2,87344.7
teesta_sdu,die_area_um2,88704.7
teesta_sdu,excepted_endpoints,548
teesta_sdu,exceptions,17
teesta_sdu,hold_slack_ns,0.004395
teesta_sdu,max_delays_ns,0.8417
teesta_sdu,period_ns,0.8417
teesta_sdu,power_mw,125.347
teesta_sdu,setup_slack_ns,0.010307
teesta_sdu,synth_cells,177594
teesta_sdu,timed_endpoints,149624
teesta_sdu,wire_length_um,1.21325e+06
