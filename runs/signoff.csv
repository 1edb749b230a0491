name,figure,value
crimper_bpp,bench_backlog_rounds,4
crimper_bpp,bench_lanes,3
crimper_bpp,bench_order_messages,170
crimper_bpp,bench_order_repetitions,13
crimper_bpp,bench_overrun_offset_first,-2
crimper_bpp,bench_overrun_offset_last,12
crimper_bpp,bench_rate_messages,228
crimper_bpp,bench_report_cycles,3283
crimper_bpp,bench_status_after_errors_least,0
crimper_bpp,bench_status_after_errors_most,12
crimper_bpp,bench_timed_grant_lead,32
crimper_bpp,cell_area_um2,12201.1
crimper_bpp,core_area_um2,27662.7
crimper_bpp,die_area_um2,29124.6
crimper_bpp,excepted_endpoints,2866
crimper_bpp,exceptions,24
crimper_bpp,hold_slack_ns,0.002667
crimper_bpp,max_delays_ns,0.8
crimper_bpp,period_ns,1
crimper_bpp,power_mw,62.7598
crimper_bpp,report_cycle_bound,3422
crimper_bpp,report_cycle_margin,139
crimper_bpp,setup_slack_ns,0.020333
crimper_bpp,synth_cells,83388
crimper_bpp,timed_endpoints,42140
crimper_bpp,wire_length_um,408355
