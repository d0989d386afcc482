name,figure,value
ranomafana_ders,bench_idle_end_ns,199986
ranomafana_ders,bench_idle_start_ns,191985
ranomafana_ders,bench_line_cycles,1024
ranomafana_ders,bench_load_end_ns,163329
ranomafana_ders,bench_load_start_ns,155537
ranomafana_ders,cell_area_um2,809061
ranomafana_ders,core_area_um2,2.59423e+06
ranomafana_ders,die_area_um2,2.64393e+06
ranomafana_ders,excepted_endpoints,1630
ranomafana_ders,exceptions,43
ranomafana_ders,hold_slack_ns,0.066246
ranomafana_ders,max_delays_ns,29.1957
ranomafana_ders,period_ns,8.6957
ranomafana_ders,power_mw,56.1902
ranomafana_ders,setup_slack_ns,0.025036
ranomafana_ders,synth_cells,41276
ranomafana_ders,timed_endpoints,47592
ranomafana_ders,wire_length_um,2.70057e+06
