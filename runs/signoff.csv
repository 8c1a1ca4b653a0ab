name,figure,value
autoharp_sbc,bench_cycles,5574
autoharp_sbc,bench_lines_per_kcycle,250
autoharp_sbc,bench_window_end_ns,28790
autoharp_sbc,bench_window_start_ns,8790
autoharp_sbc,cell_area_um2,1.38422e+06
autoharp_sbc,core_area_um2,6.68319e+06
autoharp_sbc,die_area_um2,6.79395e+06
autoharp_sbc,excepted_endpoints,1912
autoharp_sbc,exceptions,13
autoharp_sbc,hold_slack_ns,0.050763
autoharp_sbc,max_delays_ns,10
autoharp_sbc,period_ns,10
autoharp_sbc,power_mw,196.462
autoharp_sbc,setup_slack_ns,0.160695
autoharp_sbc,synth_cells,77542
autoharp_sbc,timed_endpoints,100781
autoharp_sbc,wire_length_um,9.98991e+06
