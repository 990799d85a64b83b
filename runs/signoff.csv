name,figure,value
ubr,bench_cycles,8852
ubr,bench_symbols_per_kcycle,1000
ubr,cell_area_um2,13454
ubr,core_area_um2,53083.7
ubr,die_area_um2,54084.9
ubr,excepted_endpoints,0
ubr,exceptions,2
ubr,hold_slack_ns,0.004444
ubr,period_ns,0.976562
ubr,power_mw,82.8702
ubr,setup_slack_ns,0.00519
ubr,synth_cells,85123
ubr,timed_endpoints,54978
ubr,wire_length_um,518194
