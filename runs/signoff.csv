name,figure,value
opd,bench_cascade_latency_cycles,2
opd,bench_sample_rate_msps,80.02
opd,bench_traffic_end_ns,402130
opd,bench_traffic_start_ns,2225
opd,bench_verdict_latency_cycles,622
opd,cell_area_um2,17597.7
opd,core_area_um2,43309.2
opd,die_area_um2,43535.6
opd,excepted_endpoints,680
opd,exceptions,14
opd,hold_slack_ns,0.002066
opd,max_delays_ns,0.941
opd,period_ns,0.941
opd,power_mw,81.77
opd,setup_slack_ns,0.004912
opd,synth_cells,118842
opd,timed_endpoints,64596
opd,wire_length_um,744683
