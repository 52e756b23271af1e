name,figure,value
vse,bench_row_cycles,4120
vse,cell_area_um2,10960.9
vse,core_area_um2,47171
vse,die_area_um2,61913.4
vse,excepted_endpoints,31134
vse,exceptions,11
vse,hold_slack_ns,0.012708
vse,max_delays_ns,6.943
vse,period_ns,0.943
vse,power_mw,94.773
vse,setup_slack_ns,0.04607
vse,synth_cells,60605
vse,timed_endpoints,80693
vse,wire_length_um,650917
vse_1150,bench_row_cycles,4120
vse_1150,cell_area_um2,10967.5
vse_1150,core_area_um2,47171
vse_1150,die_area_um2,61913.4
vse_1150,excepted_endpoints,31148
vse_1150,exceptions,11
vse_1150,hold_slack_ns,0.009806
vse_1150,max_delays_ns,6.87
vse_1150,period_ns,0.87
vse_1150,power_mw,100.051
vse_1150,setup_slack_ns,0.03975
vse_1150,synth_cells,60828
vse_1150,timed_endpoints,80728
vse_1150,wire_length_um,660045
vse_2lane,bench_row_cycles,2071
vse_2lane,cell_area_um2,12355.4
vse_2lane,core_area_um2,51359.7
vse_2lane,die_area_um2,66207.2
vse_2lane,excepted_endpoints,33644
vse_2lane,exceptions,11
vse_2lane,hold_slack_ns,0.012055
vse_2lane,max_delays_ns,6.943
vse_2lane,period_ns,0.943
vse_2lane,power_mw,65.7416
vse_2lane,setup_slack_ns,0.039517
vse_2lane,synth_cells,68401
vse_2lane,timed_endpoints,86918
vse_2lane,wire_length_um,772657
