name,figure,value
genoa_phv,bench_key_latency_cycles,5
genoa_phv,bench_packet_interval_cycles,4
genoa_phv,cell_area_um2,12230.3
genoa_phv,core_area_um2,32659.1
genoa_phv,die_area_um2,34463.6
genoa_phv,excepted_endpoints,7500
genoa_phv,exceptions,18
genoa_phv,hold_slack_ns,0.009621
genoa_phv,max_delays_ns,0.943
genoa_phv,period_ns,0.943
genoa_phv,power_mw,101.139
genoa_phv,setup_slack_ns,0.113669
genoa_phv,synth_cells,61044
genoa_phv,timed_endpoints,73776
genoa_phv,wire_length_um,720453
