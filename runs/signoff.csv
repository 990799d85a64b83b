name,figure,value
ubr,bench_cycles,8852
ubr,bench_symbols_per_kcycle,1000
ubr,cell_area_um2,13046.5
ubr,core_area_um2,53280.8
ubr,die_area_um2,54283.8
ubr,excepted_endpoints,0
ubr,exceptions,2
ubr,hold_slack_ns,0.008798
ubr,period_ns,0.976562
ubr,power_mw,80.843
ubr,setup_slack_ns,0.005915
ubr,synth_cells,86148
ubr,timed_endpoints,55370
ubr,wire_length_um,551604
ubr_eco,bench_cycles,8852
ubr_eco,bench_symbols_per_kcycle,1000
ubr_eco,cell_area_um2,13010
ubr_eco,core_area_um2,53280.8
ubr_eco,die_area_um2,54283.8
ubr_eco,excepted_endpoints,0
ubr_eco,exceptions,2
ubr_eco,hold_slack_ns,0.005105
ubr_eco,period_ns,0.976562
ubr_eco,power_mw,81.2978
ubr_eco,setup_slack_ns,0.005339
ubr_eco,synth_cells,85225
ubr_eco,timed_endpoints,55222
ubr_eco,wire_length_um,551900
