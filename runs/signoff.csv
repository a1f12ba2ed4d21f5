name,figure,value
u3ta,bench_clear_drop_judged,39
u3ta,bench_clear_drop_started,39
u3ta,bench_control_wait_idle_grant_gap_0,201
u3ta,bench_control_wait_idle_grant_gap_1,201
u3ta,bench_control_wait_idle_grant_gap_2,201
u3ta,bench_control_wait_idle_grant_gap_3,201
u3ta,bench_control_wait_idle_replay_cycles,6
u3ta,bench_control_wait_verdict_grant_gap_0,201
u3ta,bench_control_wait_verdict_grant_gap_1,201
u3ta,bench_control_wait_verdict_grant_gap_2,201
u3ta,bench_control_wait_verdict_grant_gap_3,201
u3ta,bench_control_wait_verdict_replay_cycles,6
u3ta,bench_control_wait_word_grant_gap_0,201
u3ta,bench_control_wait_word_grant_gap_1,201
u3ta,bench_control_wait_word_grant_gap_2,201
u3ta,bench_control_wait_word_grant_gap_3,201
u3ta,bench_control_wait_word_replay_cycles,6
u3ta,bench_credited_drops,0
u3ta,bench_cycles,23659
u3ta,bench_data_credits,32
u3ta,bench_egress_bits_per_cycle,117.71
u3ta,bench_egress_data_capacity_bytes,8192
u3ta,bench_egress_header_capacity,128
u3ta,bench_egress_latency_cycles,11
u3ta,bench_far_payloads_good,163
u3ta,bench_far_segments_marked,0
u3ta,bench_far_segments_taken,643
u3ta,bench_idle_end_ns,12492.9
u3ta,bench_idle_start_ns,2493.3
u3ta,bench_ig_discard_pause_cases,1730
u3ta,bench_ig_discard_pause_cycles,41533
u3ta,bench_ingress_bits_per_cycle,122.42
u3ta,bench_ingress_data_capacity_bytes,8192
u3ta,bench_ingress_header_capacity,128
u3ta,bench_ingress_latency_cycles,10
u3ta,bench_retry_zero_replays,489
u3ta,bench_retry_zero_rewinds,52
u3ta,bench_short_payload_packets_per_cycle,0.5
u3ta,bench_stalled_hub_out_beats_per_cycle,1
u3ta,bench_stalled_hub_out_packets_per_cycle,0.25
u3ta,bench_t1_credits,24
u3ta,bench_t2_credits,8
u3ta,cell_area_um2,15621.2
u3ta,core_area_um2,34391.2
u3ta,die_area_um2,36056.6
u3ta,excepted_endpoints,6548
u3ta,exceptions,14
u3ta,hold_slack_ns,0.010642
u3ta,max_delays_ns,10.943
u3ta,period_ns,0.943
u3ta,power_mw,60.9866
u3ta,setup_slack_ns,0.027333
u3ta,synth_cells,81029
u3ta,timed_endpoints,94180
u3ta,wire_length_um,645039
u3ta_eco,bench_credited_drops,0
u3ta_eco,bench_cycles,24093
u3ta_eco,bench_data_credits,32
u3ta_eco,bench_egress_bits_per_cycle,113.26
u3ta_eco,bench_egress_data_capacity_bytes,8192
u3ta_eco,bench_egress_header_capacity,128
u3ta_eco,bench_egress_latency_cycles,11
u3ta_eco,bench_idle_end_ns,12492.9
u3ta_eco,bench_idle_start_ns,2493.3
u3ta_eco,bench_ingress_bits_per_cycle,116.77
u3ta_eco,bench_ingress_data_capacity_bytes,8192
u3ta_eco,bench_ingress_header_capacity,128
u3ta_eco,bench_ingress_latency_cycles,10
u3ta_eco,bench_retry_zero_replays,488
u3ta_eco,bench_retry_zero_rewinds,49
u3ta_eco,bench_short_payload_packets_per_cycle,0.5
u3ta_eco,bench_stalled_hub_out_beats_per_cycle,1
u3ta_eco,bench_stalled_hub_out_packets_per_cycle,0.25
u3ta_eco,bench_t1_credits,24
u3ta_eco,bench_t2_credits,8
u3ta_eco,cell_area_um2,15707.8
u3ta_eco,core_area_um2,34391.2
u3ta_eco,die_area_um2,36056.6
u3ta_eco,excepted_endpoints,6548
u3ta_eco,exceptions,14
u3ta_eco,hold_slack_ns,0.010059
u3ta_eco,max_delays_ns,10.943
u3ta_eco,period_ns,0.943
u3ta_eco,power_mw,61.9163
u3ta_eco,setup_slack_ns,0.02663
u3ta_eco,synth_cells,81227
u3ta_eco,timed_endpoints,93474
u3ta_eco,wire_length_um,642953
u3ta_eco2,bench_credited_drops,0
u3ta_eco2,bench_cycles,24093
u3ta_eco2,bench_data_credits,32
u3ta_eco2,bench_egress_bits_per_cycle,113.26
u3ta_eco2,bench_egress_data_capacity_bytes,8192
u3ta_eco2,bench_egress_header_capacity,128
u3ta_eco2,bench_egress_latency_cycles,11
u3ta_eco2,bench_far_payloads_good,163
u3ta_eco2,bench_far_segments_marked,0
u3ta_eco2,bench_far_segments_taken,643
u3ta_eco2,bench_idle_end_ns,12492.9
u3ta_eco2,bench_idle_start_ns,2493.3
u3ta_eco2,bench_ingress_bits_per_cycle,116.77
u3ta_eco2,bench_ingress_data_capacity_bytes,8192
u3ta_eco2,bench_ingress_header_capacity,128
u3ta_eco2,bench_ingress_latency_cycles,10
u3ta_eco2,bench_retry_zero_replays,488
u3ta_eco2,bench_retry_zero_rewinds,49
u3ta_eco2,bench_short_payload_packets_per_cycle,0.5
u3ta_eco2,bench_stalled_hub_out_beats_per_cycle,1
u3ta_eco2,bench_stalled_hub_out_packets_per_cycle,0.25
u3ta_eco2,bench_t1_credits,24
u3ta_eco2,bench_t2_credits,8
u3ta_eco2,cell_area_um2,15707.8
u3ta_eco2,core_area_um2,34391.2
u3ta_eco2,die_area_um2,36056.6
u3ta_eco2,excepted_endpoints,6548
u3ta_eco2,exceptions,14
u3ta_eco2,hold_slack_ns,0.010059
u3ta_eco2,max_delays_ns,10.943
u3ta_eco2,period_ns,0.943
u3ta_eco2,power_mw,61.9278
u3ta_eco2,setup_slack_ns,0.007931
u3ta_eco2,synth_cells,82584
u3ta_eco2,timed_endpoints,93482
u3ta_eco2,wire_length_um,645556
