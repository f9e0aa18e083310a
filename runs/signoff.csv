name,figure,value
jarnsaxa_dma,bench_copy_cycles_per_exchange,128
jarnsaxa_dma,bench_cycles_per_exchange,127.99
jarnsaxa_dma,bench_rate_interleave,128
jarnsaxa_dma,bench_rate_interleave_all,128
jarnsaxa_dma,bench_rate_interleave_round_trip_24000,129.05
jarnsaxa_dma,bench_rate_interleave_round_trip_24000_all,128.52
jarnsaxa_dma,bench_rate_jitter_24,133.65
jarnsaxa_dma,bench_rate_latency_200,150.29
jarnsaxa_dma,bench_rate_lead_above,128
jarnsaxa_dma,bench_rate_leads_255,128.03
jarnsaxa_dma,bench_rate_round_trip_2000,132.09
jarnsaxa_dma,bench_rate_round_trip_24000,129
jarnsaxa_dma,bench_rate_round_trip_24000_all,128.5
jarnsaxa_dma,bench_rate_single,128
jarnsaxa_dma,bench_rate_w_stalls,136.52
jarnsaxa_dma,bench_steady_end_ns,50378
jarnsaxa_dma,bench_steady_start_ns,9420
jarnsaxa_dma,cell_area_um2,7122.91
jarnsaxa_dma,core_area_um2,26519.5
jarnsaxa_dma,die_area_um2,27303.2
jarnsaxa_dma,excepted_endpoints,324
jarnsaxa_dma,exceptions,14
jarnsaxa_dma,hold_slack_ns,0.011362
jarnsaxa_dma,max_delays_ns,1
jarnsaxa_dma,period_ns,1
jarnsaxa_dma,power_mw,133.501
jarnsaxa_dma,setup_slack_ns,0.144177
jarnsaxa_dma,synth_cells,32261
jarnsaxa_dma,timed_endpoints,49014
jarnsaxa_dma,wire_length_um,320564
jarnsaxa_dma_compact,bench_copy_cycles_per_exchange,128
jarnsaxa_dma_compact,bench_cycles_per_exchange,127.99
jarnsaxa_dma_compact,bench_rate_interleave,128
jarnsaxa_dma_compact,bench_rate_interleave_all,128
jarnsaxa_dma_compact,bench_rate_interleave_round_trip_24000,128.99
jarnsaxa_dma_compact,bench_rate_interleave_round_trip_24000_all,128.5
jarnsaxa_dma_compact,bench_rate_jitter_24,132.9
jarnsaxa_dma_compact,bench_rate_latency_200,150.29
jarnsaxa_dma_compact,bench_rate_lead_above,128
jarnsaxa_dma_compact,bench_rate_leads_255,128.03
jarnsaxa_dma_compact,bench_rate_round_trip_2000,128
jarnsaxa_dma_compact,bench_rate_round_trip_24000,129
jarnsaxa_dma_compact,bench_rate_round_trip_24000_all,128.5
jarnsaxa_dma_compact,bench_rate_single,128
jarnsaxa_dma_compact,bench_rate_w_stalls,136.52
jarnsaxa_dma_compact,bench_read_failure_rate_across,131.94
jarnsaxa_dma_compact,bench_read_failure_rate_after,129.54
jarnsaxa_dma_compact,bench_read_failure_rate_before,129.5
jarnsaxa_dma_compact,bench_ring_flits_per_cycle,1
jarnsaxa_dma_compact,bench_steady_end_ns,50384
jarnsaxa_dma_compact,bench_steady_start_ns,9426
jarnsaxa_dma_compact,cell_area_um2,7190.65
jarnsaxa_dma_compact,core_area_um2,23178.4
jarnsaxa_dma_compact,die_area_um2,23934.1
jarnsaxa_dma_compact,excepted_endpoints,324
jarnsaxa_dma_compact,exceptions,14
jarnsaxa_dma_compact,hold_slack_ns,0.01033
jarnsaxa_dma_compact,max_delays_ns,1
jarnsaxa_dma_compact,period_ns,1
jarnsaxa_dma_compact,power_mw,133.433
jarnsaxa_dma_compact,setup_slack_ns,0.147757
jarnsaxa_dma_compact,synth_cells,32554
jarnsaxa_dma_compact,timed_endpoints,49420
jarnsaxa_dma_compact,wire_length_um,326484
jarnsaxa_dma_eco,bench_copy_cycles_per_exchange,128
jarnsaxa_dma_eco,bench_cycles_per_exchange,127.99
jarnsaxa_dma_eco,bench_rate_interleave,128
jarnsaxa_dma_eco,bench_rate_interleave_all,128
jarnsaxa_dma_eco,bench_rate_interleave_round_trip_24000,129.05
jarnsaxa_dma_eco,bench_rate_interleave_round_trip_24000_all,128.52
jarnsaxa_dma_eco,bench_rate_jitter_24,133.65
jarnsaxa_dma_eco,bench_rate_latency_200,150.29
jarnsaxa_dma_eco,bench_rate_lead_above,128
jarnsaxa_dma_eco,bench_rate_leads_255,128.03
jarnsaxa_dma_eco,bench_rate_round_trip_2000,132.09
jarnsaxa_dma_eco,bench_rate_round_trip_24000,129
jarnsaxa_dma_eco,bench_rate_round_trip_24000_all,128.5
jarnsaxa_dma_eco,bench_rate_single,128
jarnsaxa_dma_eco,bench_rate_w_stalls,136.52
jarnsaxa_dma_eco,bench_read_failure_rate_across,131.94
jarnsaxa_dma_eco,bench_read_failure_rate_after,129.54
jarnsaxa_dma_eco,bench_read_failure_rate_before,129.5
jarnsaxa_dma_eco,bench_steady_end_ns,50378
jarnsaxa_dma_eco,bench_steady_start_ns,9420
jarnsaxa_dma_eco,cell_area_um2,7148.15
jarnsaxa_dma_eco,core_area_um2,26519.5
jarnsaxa_dma_eco,die_area_um2,27303.2
jarnsaxa_dma_eco,excepted_endpoints,324
jarnsaxa_dma_eco,exceptions,14
jarnsaxa_dma_eco,hold_slack_ns,0.011362
jarnsaxa_dma_eco,max_delays_ns,1
jarnsaxa_dma_eco,period_ns,1
jarnsaxa_dma_eco,power_mw,133.57
jarnsaxa_dma_eco,setup_slack_ns,0.08029
jarnsaxa_dma_eco,synth_cells,32347
jarnsaxa_dma_eco,timed_endpoints,49090
jarnsaxa_dma_eco,wire_length_um,333266
jarnsaxa_dma_fast,bench_copy_cycles_per_exchange,128
jarnsaxa_dma_fast,bench_cycles_per_exchange,127.99
jarnsaxa_dma_fast,bench_rate_interleave,128
jarnsaxa_dma_fast,bench_rate_interleave_all,128
jarnsaxa_dma_fast,bench_rate_interleave_round_trip_24000,129.02
jarnsaxa_dma_fast,bench_rate_interleave_round_trip_24000_all,128.51
jarnsaxa_dma_fast,bench_rate_jitter_24,131.77
jarnsaxa_dma_fast,bench_rate_latency_200,150.29
jarnsaxa_dma_fast,bench_rate_lead_above,128
jarnsaxa_dma_fast,bench_rate_leads_255,128.03
jarnsaxa_dma_fast,bench_rate_round_trip_2000,128
jarnsaxa_dma_fast,bench_rate_round_trip_24000,129
jarnsaxa_dma_fast,bench_rate_round_trip_24000_all,128.5
jarnsaxa_dma_fast,bench_rate_single,154.07
jarnsaxa_dma_fast,bench_rate_w_stalls,136.52
jarnsaxa_dma_fast,bench_read_failure_rate_across,131.94
jarnsaxa_dma_fast,bench_read_failure_rate_after,129.54
jarnsaxa_dma_fast,bench_read_failure_rate_before,129.5
jarnsaxa_dma_fast,bench_ring_flits_per_cycle,1
jarnsaxa_dma_fast,bench_steady_end_ns,40374
jarnsaxa_dma_fast,bench_steady_start_ns,7608
jarnsaxa_dma_fast,cell_area_um2,7139.68
jarnsaxa_dma_fast,core_area_um2,26519.5
jarnsaxa_dma_fast,die_area_um2,27303.2
jarnsaxa_dma_fast,excepted_endpoints,324
jarnsaxa_dma_fast,exceptions,14
jarnsaxa_dma_fast,hold_slack_ns,0.011512
jarnsaxa_dma_fast,max_delays_ns,0.8
jarnsaxa_dma_fast,period_ns,0.8
jarnsaxa_dma_fast,power_mw,165.961
jarnsaxa_dma_fast,setup_slack_ns,0.037455
jarnsaxa_dma_fast,synth_cells,32662
jarnsaxa_dma_fast,timed_endpoints,49362
jarnsaxa_dma_fast,wire_length_um,326189
jarnsaxa_dma_five_slot,bench_copy_cycles_per_exchange,128
jarnsaxa_dma_five_slot,bench_cycles_per_exchange,127.99
jarnsaxa_dma_five_slot,bench_long_shootdown_copy_cycles_per_exchange,128
jarnsaxa_dma_five_slot,bench_long_shootdown_cycles_per_exchange,128
jarnsaxa_dma_five_slot,bench_long_shootdown_first_pass,128
jarnsaxa_dma_five_slot,bench_rate_interleave,128
jarnsaxa_dma_five_slot,bench_rate_interleave_all,128
jarnsaxa_dma_five_slot,bench_rate_interleave_round_trip_24000,128
jarnsaxa_dma_five_slot,bench_rate_interleave_round_trip_24000_all,128
jarnsaxa_dma_five_slot,bench_rate_jitter_24,134.39
jarnsaxa_dma_five_slot,bench_rate_latency_200,150.29
jarnsaxa_dma_five_slot,bench_rate_lead_above,128
jarnsaxa_dma_five_slot,bench_rate_leads_255,128.03
jarnsaxa_dma_five_slot,bench_rate_round_trip_2000,158.7
jarnsaxa_dma_five_slot,bench_rate_round_trip_24000,128
jarnsaxa_dma_five_slot,bench_rate_round_trip_24000_all,128
jarnsaxa_dma_five_slot,bench_rate_single,128
jarnsaxa_dma_five_slot,bench_rate_w_stalls,136.52
jarnsaxa_dma_five_slot,bench_read_failure_rate_across,131.94
jarnsaxa_dma_five_slot,bench_read_failure_rate_after,129.54
jarnsaxa_dma_five_slot,bench_read_failure_rate_before,129.5
jarnsaxa_dma_five_slot,bench_ring_flits_per_cycle,1
jarnsaxa_dma_five_slot,bench_steady_end_ns,50384
jarnsaxa_dma_five_slot,bench_steady_start_ns,9426
jarnsaxa_dma_five_slot,cell_area_um2,7503.8
jarnsaxa_dma_five_slot,core_area_um2,26519.5
jarnsaxa_dma_five_slot,die_area_um2,27303.2
jarnsaxa_dma_five_slot,excepted_endpoints,324
jarnsaxa_dma_five_slot,exceptions,14
jarnsaxa_dma_five_slot,hold_slack_ns,0.009888
jarnsaxa_dma_five_slot,max_delays_ns,1
jarnsaxa_dma_five_slot,period_ns,1
jarnsaxa_dma_five_slot,power_mw,168.045
jarnsaxa_dma_five_slot,setup_slack_ns,0.160004
jarnsaxa_dma_five_slot,synth_cells,34196
jarnsaxa_dma_five_slot,timed_endpoints,51216
jarnsaxa_dma_five_slot,wire_length_um,351358
jarnsaxa_dma_five_slot_metal_eco,bench_copy_cycles_per_exchange,128
jarnsaxa_dma_five_slot_metal_eco,bench_cycles_per_exchange,127.99
jarnsaxa_dma_five_slot_metal_eco,bench_long_shootdown_copy_cycles_per_exchange,128
jarnsaxa_dma_five_slot_metal_eco,bench_long_shootdown_cycles_per_exchange,128
jarnsaxa_dma_five_slot_metal_eco,bench_long_shootdown_first_pass,128
jarnsaxa_dma_five_slot_metal_eco,bench_rate_interleave,128
jarnsaxa_dma_five_slot_metal_eco,bench_rate_interleave_all,128
jarnsaxa_dma_five_slot_metal_eco,bench_rate_interleave_round_trip_24000,128
jarnsaxa_dma_five_slot_metal_eco,bench_rate_interleave_round_trip_24000_all,128
jarnsaxa_dma_five_slot_metal_eco,bench_rate_jitter_24,134.39
jarnsaxa_dma_five_slot_metal_eco,bench_rate_latency_200,150.29
jarnsaxa_dma_five_slot_metal_eco,bench_rate_lead_above,128
jarnsaxa_dma_five_slot_metal_eco,bench_rate_leads_255,128.03
jarnsaxa_dma_five_slot_metal_eco,bench_rate_round_trip_2000,158.7
jarnsaxa_dma_five_slot_metal_eco,bench_rate_round_trip_24000,128
jarnsaxa_dma_five_slot_metal_eco,bench_rate_round_trip_24000_all,128
jarnsaxa_dma_five_slot_metal_eco,bench_rate_single,128
jarnsaxa_dma_five_slot_metal_eco,bench_rate_w_stalls,136.52
jarnsaxa_dma_five_slot_metal_eco,bench_read_failure_rate_across,131.94
jarnsaxa_dma_five_slot_metal_eco,bench_read_failure_rate_after,129.54
jarnsaxa_dma_five_slot_metal_eco,bench_read_failure_rate_before,129.5
jarnsaxa_dma_five_slot_metal_eco,bench_ring_flits_per_cycle,1
jarnsaxa_dma_five_slot_metal_eco,bench_steady_end_ns,50384
jarnsaxa_dma_five_slot_metal_eco,bench_steady_start_ns,9426
jarnsaxa_dma_five_slot_metal_eco,cell_area_um2,7503.8
jarnsaxa_dma_five_slot_metal_eco,core_area_um2,26519.5
jarnsaxa_dma_five_slot_metal_eco,die_area_um2,27303.2
jarnsaxa_dma_five_slot_metal_eco,excepted_endpoints,324
jarnsaxa_dma_five_slot_metal_eco,exceptions,14
jarnsaxa_dma_five_slot_metal_eco,hold_slack_ns,0.009888
jarnsaxa_dma_five_slot_metal_eco,max_delays_ns,1
jarnsaxa_dma_five_slot_metal_eco,period_ns,1
jarnsaxa_dma_five_slot_metal_eco,power_mw,168.045
jarnsaxa_dma_five_slot_metal_eco,setup_slack_ns,0.160004
jarnsaxa_dma_five_slot_metal_eco,synth_cells,34136
jarnsaxa_dma_five_slot_metal_eco,timed_endpoints,51216
jarnsaxa_dma_five_slot_metal_eco,wire_length_um,351394
jarnsaxa_dma_low_power,bench_copy_cycles_per_exchange,128
jarnsaxa_dma_low_power,bench_cycles_per_exchange,127.99
jarnsaxa_dma_low_power,bench_rate_interleave,128
jarnsaxa_dma_low_power,bench_rate_interleave_all,128
jarnsaxa_dma_low_power,bench_rate_interleave_round_trip_24000,128.99
jarnsaxa_dma_low_power,bench_rate_interleave_round_trip_24000_all,128.5
jarnsaxa_dma_low_power,bench_rate_jitter_24,132.9
jarnsaxa_dma_low_power,bench_rate_latency_200,150.29
jarnsaxa_dma_low_power,bench_rate_lead_above,128
jarnsaxa_dma_low_power,bench_rate_leads_255,128.03
jarnsaxa_dma_low_power,bench_rate_round_trip_2000,128
jarnsaxa_dma_low_power,bench_rate_round_trip_24000,129
jarnsaxa_dma_low_power,bench_rate_round_trip_24000_all,128.5
jarnsaxa_dma_low_power,bench_rate_single,128
jarnsaxa_dma_low_power,bench_rate_w_stalls,136.52
jarnsaxa_dma_low_power,bench_read_failure_rate_across,131.94
jarnsaxa_dma_low_power,bench_read_failure_rate_after,129.54
jarnsaxa_dma_low_power,bench_read_failure_rate_before,129.5
jarnsaxa_dma_low_power,bench_ring_flits_per_cycle,1
jarnsaxa_dma_low_power,bench_steady_end_ns,50384
jarnsaxa_dma_low_power,bench_steady_start_ns,9426
jarnsaxa_dma_low_power,cell_area_um2,7255.45
jarnsaxa_dma_low_power,core_area_um2,26519.5
jarnsaxa_dma_low_power,die_area_um2,27303.2
jarnsaxa_dma_low_power,excepted_endpoints,324
jarnsaxa_dma_low_power,exceptions,14
jarnsaxa_dma_low_power,hold_slack_ns,0.010703
jarnsaxa_dma_low_power,max_delays_ns,1
jarnsaxa_dma_low_power,period_ns,1
jarnsaxa_dma_low_power,power_mw,118.038
jarnsaxa_dma_low_power,setup_slack_ns,0.166116
jarnsaxa_dma_low_power,synth_cells,32730
jarnsaxa_dma_low_power,timed_endpoints,49552
jarnsaxa_dma_low_power,wire_length_um,324898
jarnsaxa_dma_ring_eco,bench_copy_cycles_per_exchange,128
jarnsaxa_dma_ring_eco,bench_cycles_per_exchange,127.99
jarnsaxa_dma_ring_eco,bench_rate_interleave,128
jarnsaxa_dma_ring_eco,bench_rate_interleave_all,128
jarnsaxa_dma_ring_eco,bench_rate_interleave_round_trip_24000,128.99
jarnsaxa_dma_ring_eco,bench_rate_interleave_round_trip_24000_all,128.5
jarnsaxa_dma_ring_eco,bench_rate_jitter_24,132.9
jarnsaxa_dma_ring_eco,bench_rate_latency_200,150.29
jarnsaxa_dma_ring_eco,bench_rate_lead_above,128
jarnsaxa_dma_ring_eco,bench_rate_leads_255,128.03
jarnsaxa_dma_ring_eco,bench_rate_round_trip_2000,128
jarnsaxa_dma_ring_eco,bench_rate_round_trip_24000,129
jarnsaxa_dma_ring_eco,bench_rate_round_trip_24000_all,128.5
jarnsaxa_dma_ring_eco,bench_rate_single,128
jarnsaxa_dma_ring_eco,bench_rate_w_stalls,136.52
jarnsaxa_dma_ring_eco,bench_read_failure_rate_across,131.94
jarnsaxa_dma_ring_eco,bench_read_failure_rate_after,129.54
jarnsaxa_dma_ring_eco,bench_read_failure_rate_before,129.5
jarnsaxa_dma_ring_eco,bench_ring_flits_per_cycle,1
jarnsaxa_dma_ring_eco,bench_steady_end_ns,50384
jarnsaxa_dma_ring_eco,bench_steady_start_ns,9426
jarnsaxa_dma_ring_eco,cell_area_um2,7188.64
jarnsaxa_dma_ring_eco,core_area_um2,26519.5
jarnsaxa_dma_ring_eco,die_area_um2,27303.2
jarnsaxa_dma_ring_eco,excepted_endpoints,324
jarnsaxa_dma_ring_eco,exceptions,14
jarnsaxa_dma_ring_eco,hold_slack_ns,0.012304
jarnsaxa_dma_ring_eco,max_delays_ns,1
jarnsaxa_dma_ring_eco,period_ns,1
jarnsaxa_dma_ring_eco,power_mw,133.77
jarnsaxa_dma_ring_eco,setup_slack_ns,0.080271
jarnsaxa_dma_ring_eco,synth_cells,32554
jarnsaxa_dma_ring_eco,timed_endpoints,49362
jarnsaxa_dma_ring_eco,wire_length_um,348106
