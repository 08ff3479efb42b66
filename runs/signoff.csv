name,figure,value
srx_chip,bench_report_latency_cycles,463
srx_chip,bench_sample_throughput_permille,1000
srx_chip,cell_area_um2,671573
srx_chip,core_area_um2,2.63014e+06
srx_chip,die_area_um2,6.80166e+06
srx_chip,excepted_endpoints,613
srx_chip,exceptions,26
srx_chip,hold_slack_ns,0.035402
srx_chip,max_delays_ns,8.68
srx_chip,period_ns,8.68
srx_chip,power_mw,25.3164
srx_chip,setup_slack_ns,0.015699
srx_chip,synth_cells,34474
srx_chip,timed_endpoints,22233
srx_chip,wire_length_um,2.66144e+06
