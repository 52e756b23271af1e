# Placed design views and timing

# Write the placed design as DEF and Verilog for the checks outside the flow
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_place.v

# Report setup at the slow corner with ideal clocks
set summary $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 >> $summary
report_checks -path_delay max -format end -group_path_count 1000000 \
  -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Write the slack of the cloned registers
set ::env(CLONE_RECORD) $::env(REPORTS_DIR)/3_clones.txt
set ::env(CLONE_SLACK) $::env(REPORTS_DIR)/3_clone_slack.txt
source $::env(VSE_ROOT)/scripts/clone_slack.tcl
