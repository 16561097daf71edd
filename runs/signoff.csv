name,figure,value
vistula_cdr,bench_loop_latency_cycles,10
vistula_cdr,bench_queue_stop_cycles,0
vistula_cdr,bench_ui_per_cycle,4
vistula_cdr,cell_area_um2,12017
vistula_cdr,core_area_um2,26109.4
vistula_cdr,die_area_um2,27563.7
vistula_cdr,excepted_endpoints,590
vistula_cdr,exceptions,10
vistula_cdr,hold_slack_ns,0.006164
vistula_cdr,max_delays_ns,0.88889
vistula_cdr,period_ns,0.88889
vistula_cdr,power_mw,32.8587
vistula_cdr,setup_slack_ns,0.023346
vistula_cdr,synth_cells,72134
vistula_cdr,timed_endpoints,62186
vistula_cdr,wire_length_um,438597
vistula_cdr_1200,bench_loop_latency_cycles,10
vistula_cdr_1200,bench_queue_stop_cycles,0
vistula_cdr_1200,bench_ui_per_cycle,4
vistula_cdr_1200,cell_area_um2,12135.6
vistula_cdr_1200,core_area_um2,26109.4
vistula_cdr_1200,die_area_um2,27563.7
vistula_cdr_1200,excepted_endpoints,654
vistula_cdr_1200,exceptions,10
vistula_cdr_1200,hold_slack_ns,0.003927
vistula_cdr_1200,max_delays_ns,0.83333
vistula_cdr_1200,period_ns,0.83333
vistula_cdr_1200,power_mw,35.0742
vistula_cdr_1200,setup_slack_ns,0.01786
vistula_cdr_1200,synth_cells,73038
vistula_cdr_1200,timed_endpoints,62738
vistula_cdr_1200,wire_length_um,439494
vistula_cdr_capture,bench_loop_latency_cycles,10
vistula_cdr_capture,bench_queue_stop_cycles,0
vistula_cdr_capture,bench_ui_per_cycle,4
vistula_cdr_capture,cell_area_um2,12336.3
vistula_cdr_capture,core_area_um2,26109.4
vistula_cdr_capture,die_area_um2,27563.7
vistula_cdr_capture,excepted_endpoints,650
vistula_cdr_capture,exceptions,11
vistula_cdr_capture,hold_slack_ns,0.006822
vistula_cdr_capture,max_delays_ns,0.88889
vistula_cdr_capture,period_ns,0.88889
vistula_cdr_capture,power_mw,33.2515
vistula_cdr_capture,setup_slack_ns,0.022548
vistula_cdr_capture,synth_cells,73964
vistula_cdr_capture,timed_endpoints,110247
vistula_cdr_capture,wire_length_um,449715
vistula_cdr_compact,bench_loop_latency_cycles,10
vistula_cdr_compact,bench_queue_stop_cycles,0
vistula_cdr_compact,bench_ui_per_cycle,4
vistula_cdr_compact,cell_area_um2,12159.8
vistula_cdr_compact,core_area_um2,22613.6
vistula_cdr_compact,die_area_um2,23967.8
vistula_cdr_compact,excepted_endpoints,654
vistula_cdr_compact,exceptions,10
vistula_cdr_compact,hold_slack_ns,0.006954
vistula_cdr_compact,max_delays_ns,0.88889
vistula_cdr_compact,period_ns,0.88889
vistula_cdr_compact,power_mw,33.1172
vistula_cdr_compact,setup_slack_ns,0.017632
vistula_cdr_compact,synth_cells,72589
vistula_cdr_compact,timed_endpoints,62738
vistula_cdr_compact,wire_length_um,420453
vistula_cdr_compact_capture,bench_loop_latency_cycles,10
vistula_cdr_compact_capture,bench_queue_stop_cycles,0
vistula_cdr_compact_capture,bench_ui_per_cycle,4
vistula_cdr_compact_capture,cell_area_um2,12316
vistula_cdr_compact_capture,core_area_um2,22613.6
vistula_cdr_compact_capture,die_area_um2,23967.8
vistula_cdr_compact_capture,excepted_endpoints,650
vistula_cdr_compact_capture,exceptions,11
vistula_cdr_compact_capture,hold_slack_ns,0.008732
vistula_cdr_compact_capture,max_delays_ns,0.88889
vistula_cdr_compact_capture,period_ns,0.88889
vistula_cdr_compact_capture,power_mw,33.1483
vistula_cdr_compact_capture,setup_slack_ns,0.014865
vistula_cdr_compact_capture,synth_cells,73964
vistula_cdr_compact_capture,timed_endpoints,110247
vistula_cdr_compact_capture,wire_length_um,430040
vistula_cdr_holdoff,bench_loop_latency_cycles,10
vistula_cdr_holdoff,bench_queue_stop_cycles,0
vistula_cdr_holdoff,bench_ui_per_cycle,4
vistula_cdr_holdoff,cell_area_um2,12126.8
vistula_cdr_holdoff,core_area_um2,26109.4
vistula_cdr_holdoff,die_area_um2,27563.7
vistula_cdr_holdoff,excepted_endpoints,654
vistula_cdr_holdoff,exceptions,10
vistula_cdr_holdoff,hold_slack_ns,0.003983
vistula_cdr_holdoff,max_delays_ns,0.88889
vistula_cdr_holdoff,period_ns,0.88889
vistula_cdr_holdoff,power_mw,33.1059
vistula_cdr_holdoff,setup_slack_ns,0.024391
vistula_cdr_holdoff,synth_cells,72589
vistula_cdr_holdoff,timed_endpoints,62738
vistula_cdr_holdoff,wire_length_um,448707
