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
