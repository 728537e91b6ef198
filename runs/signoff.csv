name,figure,value
genoa_phv,bench_key_latency_cycles,5
genoa_phv,bench_packet_interval_cycles,4
genoa_phv,cell_area_um2,10592.4
genoa_phv,core_area_um2,30146
genoa_phv,die_area_um2,31880.6
genoa_phv,excepted_endpoints,7500
genoa_phv,exceptions,18
genoa_phv,hold_slack_ns,0.010452
genoa_phv,max_delays_ns,0.943
genoa_phv,period_ns,0.943
genoa_phv,power_mw,99.3825
genoa_phv,setup_slack_ns,0.109451
genoa_phv,synth_cells,54791
genoa_phv,timed_endpoints,59030
genoa_phv,wire_length_um,697453
genoa_phv_c32,bench_key_latency_cycles,5
genoa_phv_c32,bench_packet_interval_cycles,4
genoa_phv_c32,cell_area_um2,12819.5
genoa_phv_c32,core_area_um2,35263.9
genoa_phv_c32,die_area_um2,37138.1
genoa_phv_c32,excepted_endpoints,8088
genoa_phv_c32,exceptions,18
genoa_phv_c32,hold_slack_ns,0.009768
genoa_phv_c32,max_delays_ns,0.943
genoa_phv_c32,period_ns,0.943
genoa_phv_c32,power_mw,124.309
genoa_phv_c32,setup_slack_ns,0.087594
genoa_phv_c32,synth_cells,67472
genoa_phv_c32,timed_endpoints,65734
genoa_phv_c32,wire_length_um,950739
genoa_phv_eco1,bench_key_latency_cycles,5
genoa_phv_eco1,bench_packet_interval_cycles,4
genoa_phv_eco1,cell_area_um2,10614.9
genoa_phv_eco1,core_area_um2,30146
genoa_phv_eco1,die_area_um2,31880.6
genoa_phv_eco1,excepted_endpoints,7564
genoa_phv_eco1,exceptions,18
genoa_phv_eco1,hold_slack_ns,0.010452
genoa_phv_eco1,max_delays_ns,0.943
genoa_phv_eco1,period_ns,0.943
genoa_phv_eco1,power_mw,99.4022
genoa_phv_eco1,setup_slack_ns,0.109239
genoa_phv_eco1,synth_cells,54979
genoa_phv_eco1,timed_endpoints,59098
genoa_phv_eco1,wire_length_um,700333
