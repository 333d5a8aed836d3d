name,figure,value
drb_chip,bench_cycles,5400
drb_chip,bench_idle_end_ns,52850
drb_chip,bench_idle_start_ns,32850
drb_chip,bench_line_rate_pct,100
drb_chip,bench_mbist_cycles,10248
drb_chip,bench_switch_load_pct,45.6
drb_chip,bench_window_end_ns,73850
drb_chip,bench_window_start_ns,33850
drb_chip,cell_area_um2,2.14268e+06
drb_chip,core_area_um2,4.32199e+06
drb_chip,die_area_um2,8.61422e+06
drb_chip,excepted_endpoints,37878
drb_chip,exceptions,17
drb_chip,hold_slack_ns,0.019357
drb_chip,max_delays_ns,37.407
drb_chip,period_ns,7.407
drb_chip,power_mw,187.408
drb_chip,setup_slack_ns,0.063785
drb_chip,synth_cells,86204
drb_chip,timed_endpoints,160893
drb_chip,wire_length_um,6.74604e+06
