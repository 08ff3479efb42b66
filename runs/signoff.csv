name,figure,value
srx_chip,bench_report_latency_cycles,463
srx_chip,bench_sample_throughput_permille,1000
srx_chip,cell_area_um2,678878
srx_chip,core_area_um2,2.63014e+06
srx_chip,die_area_um2,6.80166e+06
srx_chip,excepted_endpoints,705
srx_chip,exceptions,28
srx_chip,hold_slack_ns,0.030892
srx_chip,max_delays_ns,8.68
srx_chip,period_ns,8.68
srx_chip,power_mw,23.145
srx_chip,setup_slack_ns,0.201139
srx_chip,synth_cells,34725
srx_chip,timed_endpoints,22292
srx_chip,wire_length_um,2.71739e+06
srx_chip_eco,bench_report_latency_cycles,463
srx_chip_eco,bench_sample_throughput_permille,1000
srx_chip_eco,cell_area_um2,671695
srx_chip_eco,core_area_um2,2.63014e+06
srx_chip_eco,die_area_um2,6.80166e+06
srx_chip_eco,excepted_endpoints,703
srx_chip_eco,exceptions,28
srx_chip_eco,hold_slack_ns,0.032919
srx_chip_eco,max_delays_ns,8.68
srx_chip_eco,period_ns,8.68
srx_chip_eco,power_mw,25.3994
srx_chip_eco,setup_slack_ns,0.048366
srx_chip_eco,synth_cells,34433
srx_chip_eco,timed_endpoints,22237
srx_chip_eco,wire_length_um,2.6917e+06
