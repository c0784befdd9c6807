name,figure,value
katun_aoe,bench_events_per_cycle,1
katun_aoe,bench_responses_per_cycle,1
katun_aoe,bench_window_end_ns,7001.32
katun_aoe,bench_window_start_ns,2184.42
katun_aoe,cell_area_um2,8748.38
katun_aoe,core_area_um2,23122.2
katun_aoe,die_area_um2,23985.7
katun_aoe,excepted_endpoints,2230
katun_aoe,exceptions,14
katun_aoe,hold_slack_ns,0.013996
katun_aoe,max_delays_ns,1
katun_aoe,period_ns,1.176
katun_aoe,power_mw,53.8984
katun_aoe,setup_slack_ns,0.014105
katun_aoe,synth_cells,47355
katun_aoe,timed_endpoints,74398
katun_aoe,wire_length_um,524357
