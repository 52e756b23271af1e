# Scan shift mode

source constraints/vse_period.sdc

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en at 1, because the chains shift in this mode and every
# flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/vse_common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Compute clock ports
set clk_inputs [get_ports {cam_l_* cam_r_* hist_valid hist_sol hist_eye hist_row* hist_data* hist_req_ready}]
set clk_outputs [get_ports {hist_req_valid hist_req_eye hist_req_row* eye_*}]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Ring clock ports
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Chain ports, fifteen chains on clk and chain 15 on ring_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 4000 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 4000 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
