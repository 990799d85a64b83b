name,figure,value
ubr,bench_cycles,8852
ubr,bench_symbols_per_kcycle,1000
ubr,cell_area_um2,13009.4
ubr,core_area_um2,53280.8
ubr,die_area_um2,54283.8
ubr,excepted_endpoints,0
ubr,exceptions,2
ubr,hold_slack_ns,0.005105
ubr,period_ns,0.976562
ubr,power_mw,81.2976
ubr,setup_slack_ns,0.005346
ubr,synth_cells,85346
ubr,timed_endpoints,55222
ubr,wire_length_um,551634
