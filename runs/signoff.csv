name,figure,value
vse,bench_row_cycles,4120
vse,cell_area_um2,10785.9
vse,core_area_um2,47171
vse,die_area_um2,61913.4
vse,excepted_endpoints,30788
vse,exceptions,11
vse,hold_slack_ns,0.008861
vse,max_delays_ns,6.943
vse,period_ns,0.943
vse,power_mw,93.7602
vse,setup_slack_ns,0.034096
vse,synth_cells,58689
vse,timed_endpoints,79860
vse,wire_length_um,629897
vse_1150,bench_row_cycles,4120
vse_1150,cell_area_um2,10895.5
vse_1150,core_area_um2,47171
vse_1150,die_area_um2,61913.4
vse_1150,excepted_endpoints,30752
vse_1150,exceptions,11
vse_1150,hold_slack_ns,0.01269
vse_1150,max_delays_ns,6.87
vse_1150,period_ns,0.87
vse_1150,power_mw,99.4034
vse_1150,setup_slack_ns,0.027815
vse_1150,synth_cells,59116
vse_1150,timed_endpoints,79770
vse_1150,wire_length_um,626246
