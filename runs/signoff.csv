name,figure,value
autoharp_sbc,bench_cycles,5257
autoharp_sbc,bench_lines_per_kcycle,250
autoharp_sbc,bench_window_end_ns,28790
autoharp_sbc,bench_window_start_ns,8790
autoharp_sbc,cell_area_um2,1.48728e+06
autoharp_sbc,core_area_um2,6.69133e+06
autoharp_sbc,die_area_um2,6.80215e+06
autoharp_sbc,excepted_endpoints,1920
autoharp_sbc,exceptions,13
autoharp_sbc,hold_slack_ns,0.054329
autoharp_sbc,max_delays_ns,10
autoharp_sbc,period_ns,10
autoharp_sbc,power_mw,202.958
autoharp_sbc,setup_slack_ns,0.109885
autoharp_sbc,synth_cells,82366
autoharp_sbc,timed_endpoints,107064
autoharp_sbc,wire_length_um,1.04628e+07
