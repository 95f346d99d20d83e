name,figure,value
opd,bench_cascade_latency_cycles,2
opd,bench_sample_rate_msps,80.02
opd,bench_traffic_end_ns,402130
opd,bench_traffic_start_ns,2225
opd,bench_verdict_latency_cycles,622
opd,cell_area_um2,17525.9
opd,core_area_um2,43309.2
opd,die_area_um2,43535.6
opd,excepted_endpoints,680
opd,exceptions,14
opd,hold_slack_ns,0.003631
opd,max_delays_ns,0.941
opd,period_ns,0.941
opd,power_mw,81.5129
opd,setup_slack_ns,0.01579
opd,synth_cells,118537
opd,timed_endpoints,65300
opd,wire_length_um,726622
