name,figure,value
katun_aoe,bench_events_per_cycle,1
katun_aoe,bench_hot_contexts32_events_per_cycle,1
katun_aoe,bench_hot_contexts32_responses_per_cycle,1
katun_aoe,bench_hot_one_context_events_per_cycle,1
katun_aoe,bench_hot_one_context_responses_per_cycle,1
katun_aoe,bench_hot_random_opcodes_events_per_cycle,0.9999
katun_aoe,bench_hot_random_opcodes_responses_per_cycle,0.9999
katun_aoe,bench_hot_stride9_contexts1000_events_per_cycle,1
katun_aoe,bench_hot_stride9_contexts1000_responses_per_cycle,1
katun_aoe,bench_hot_stride9_contexts32_events_per_cycle,1
katun_aoe,bench_hot_stride9_contexts32_responses_per_cycle,1
katun_aoe,bench_mbist_config_start_to_last_response_ns,1.398
katun_aoe,bench_mbist_done_after_request,10248
katun_aoe,bench_mbist_done_after_request_in_sweep,10246
katun_aoe,bench_mbist_merges_start_to_last_response_ns,1.422
katun_aoe,bench_mbist_stage_start_to_last_response_ns,11.334
katun_aoe,bench_mbist_stall_start_to_last_response_ns,12.822
katun_aoe,bench_mbist_start_edge,6
katun_aoe,bench_mbist_start_edge_in_sweep,4
katun_aoe,bench_mbist_start_to_last_response_ns,0.934
katun_aoe,bench_mbist_traffic_start_to_last_response_ns,1.35
katun_aoe,bench_mbist_walk_start_to_last_response_ns,0.934
katun_aoe,bench_responses_per_cycle,1
katun_aoe,bench_window_end_ns,7001.32
katun_aoe,bench_window_start_ns,2184.42
katun_aoe,cell_area_um2,9036.1
katun_aoe,core_area_um2,23122.2
katun_aoe,die_area_um2,23985.7
katun_aoe,excepted_endpoints,2238
katun_aoe,exceptions,14
katun_aoe,hold_slack_ns,0.010355
katun_aoe,max_delays_ns,1
katun_aoe,period_ns,1.176
katun_aoe,power_mw,54.445
katun_aoe,setup_slack_ns,0.011502
katun_aoe,synth_cells,49407
katun_aoe,timed_endpoints,76678
katun_aoe,wire_length_um,539676
katun_aoe_eco1,bench_events_per_cycle,1
katun_aoe_eco1,bench_mbist_config_start_to_last_response_ns,1.23
katun_aoe_eco1,bench_mbist_done_after_request,10248
katun_aoe_eco1,bench_mbist_done_after_request_in_sweep,10246
katun_aoe_eco1,bench_mbist_merges_start_to_last_response_ns,0.958
katun_aoe_eco1,bench_mbist_stage_start_to_last_response_ns,11.39
katun_aoe_eco1,bench_mbist_stall_start_to_last_response_ns,6.062
katun_aoe_eco1,bench_mbist_start_edge,6
katun_aoe_eco1,bench_mbist_start_edge_in_sweep,4
katun_aoe_eco1,bench_mbist_start_to_last_response_ns,0.958
katun_aoe_eco1,bench_mbist_traffic_start_to_last_response_ns,1.35
katun_aoe_eco1,bench_mbist_walk_start_to_last_response_ns,1.822
katun_aoe_eco1,bench_responses_per_cycle,1
katun_aoe_eco1,bench_window_end_ns,7001.32
katun_aoe_eco1,bench_window_start_ns,2184.42
katun_aoe_eco1,cell_area_um2,8748.38
katun_aoe_eco1,core_area_um2,23122.2
katun_aoe_eco1,die_area_um2,23985.7
katun_aoe_eco1,excepted_endpoints,2232
katun_aoe_eco1,exceptions,14
katun_aoe_eco1,hold_slack_ns,0.014004
katun_aoe_eco1,max_delays_ns,1
katun_aoe_eco1,period_ns,1.176
katun_aoe_eco1,power_mw,53.9009
katun_aoe_eco1,setup_slack_ns,0.013863
katun_aoe_eco1,synth_cells,47532
katun_aoe_eco1,timed_endpoints,74404
katun_aoe_eco1,wire_length_um,525092
