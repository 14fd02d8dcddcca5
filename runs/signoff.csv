name,figure,value
rsp,bench_acked_requests_per_kcycle,1000
rsp,bench_back_to_back_same_qp_requests_per_kcycle,1000
rsp,bench_egress_beats_per_kcycle,1000
rsp,bench_r10_max_ack_latency_cycles,218
rsp,bench_r4_short_reads_beats_per_kcycle,1000
rsp,bench_r5_distance_2_requests_per_kcycle,1000
rsp,bench_r5_distance_3_requests_per_kcycle,1000
rsp,bench_r5_distance_4_requests_per_kcycle,1000
rsp,bench_requests_and_shadow_reads_per_kcycle,1001
rsp,bench_requests_per_kcycle,1000
rsp,bench_same_bank_requests_per_kcycle,500
rsp,cell_area_um2,13034
rsp,core_area_um2,36679
rsp,die_area_um2,38481.6
rsp,excepted_endpoints,14520
rsp,exceptions,24
rsp,hold_slack_ns,0.002778
rsp,max_delays_ns,11.25
rsp,period_ns,1.25
rsp,power_mw,75.3537
rsp,setup_slack_ns,0.001703
rsp,synth_cells,85675
rsp,timed_endpoints,101128
rsp,wire_length_um,759805
