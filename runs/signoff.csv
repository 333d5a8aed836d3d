name,figure,value
drb_chip,bench_cycles,5400
drb_chip,bench_idle_end_ns,52850
drb_chip,bench_idle_start_ns,32850
drb_chip,bench_line_rate_pct,100
drb_chip,bench_mbist_cycles,10248
drb_chip,bench_switch_load_pct,46.3
drb_chip,bench_window_end_ns,73850
drb_chip,bench_window_start_ns,33850
drb_chip,cell_area_um2,2.03524e+06
drb_chip,core_area_um2,4.32199e+06
drb_chip,die_area_um2,8.61422e+06
drb_chip,hold_slack_ns,0.05782
drb_chip,period_ns,7.407
drb_chip,power_mw,188.828
drb_chip,setup_slack_ns,0.105844
drb_chip,synth_cells,80813
drb_chip,wire_length_um,6.3444e+06
