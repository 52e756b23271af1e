# Scan port hold in the flow

# Time the chain ends for hold as shift mode does
# The functional constraints leave the scan ports' hold to shift mode,
# which the flow does not time. The same input and output delays as in
# shift mode let hold repair pad the paths from the scan inputs to the
# first flip-flops and from the last ones to the scan outputs.
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]
set clk_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format "scan_in\[%d\]" $chain}]]
set clk_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format "scan_out\[%d\]" $chain}]]
set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_scan_in
set_output_delay {*}[at_mean_arrival clk] -min 0 $clk_scan_out
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_out[15]}]
