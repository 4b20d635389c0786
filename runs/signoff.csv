name,figure,value
scr,bench_bins_per_cycle,2
scr,bench_latency_cycles,12
scr,cell_area_um2,791782
scr,core_area_um2,2.099e+06
scr,die_area_um2,2.23013e+06
scr,excepted_endpoints,9434
scr,exceptions,16
scr,hold_slack_ns,0.050495
scr,latency_spread_cycles,0
scr,max_delays_ns,7.14
scr,period_ns,7.14
scr,power_mw,46.5165
scr,setup_slack_ns,0.102477
scr,synth_cells,89828
scr,timed_endpoints,27802
scr,wire_length_um,2.53038e+06
