# Functional mode

source constraints/vse_period.sdc

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/vse_common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Cameras
set_input_delay {*}$outside -max 470 [get_ports {cam_l_* cam_r_*}]
set_input_delay {*}$outside -min 0 [get_ports {cam_l_* cam_r_*}]

# History stream and row request
set_input_delay {*}$outside -max 380 [get_ports {hist_valid hist_sol hist_eye hist_row* hist_data* hist_req_ready}]
set_input_delay {*}$outside -min 0 [get_ports {hist_valid hist_sol hist_eye hist_row* hist_data* hist_req_ready}]
set_output_delay {*}$outside -max 380 [get_ports {hist_req_valid hist_req_eye hist_req_row*}]
set_output_delay {*}$outside -min 0 [get_ports {hist_req_valid hist_req_eye hist_req_row*}]

# Eye output
set_output_delay {*}$outside -max 425 [get_ports eye_*]
set_output_delay {*}$outside -min 0 [get_ports eye_*]

# Register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan ports
# The tester drives the scan ports at the 10 ns test clock, and scan_en
# changes only while the chains are being set up, so in this mode they are
# static. Bound each of their paths to the 6.0 ns that shift leaves inside
# the block, and leave their hold to the shift mode.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {scan_en scan_in*}]
set_max_delay 6000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports {scan_en scan_in*}]
set_false_path -hold -to [get_ports scan_out*]
