name,figure,value
crimper_bpp,bench_lanes,3
crimper_bpp,bench_report_cycles,3283
crimper_bpp,cell_area_um2,12729.5
crimper_bpp,core_area_um2,27662.7
crimper_bpp,die_area_um2,29124.6
crimper_bpp,excepted_endpoints,2828
crimper_bpp,exceptions,24
crimper_bpp,hold_slack_ns,0.009671
crimper_bpp,max_delays_ns,0.8
crimper_bpp,period_ns,1
crimper_bpp,power_mw,63.4194
crimper_bpp,report_cycle_bound,3422
crimper_bpp,report_cycle_margin,139
crimper_bpp,setup_slack_ns,0.041548
crimper_bpp,synth_cells,83119
crimper_bpp,timed_endpoints,42086
crimper_bpp,wire_length_um,413025
