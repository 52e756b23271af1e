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
