# Final timing views for the project's own checks

# Write every setup endpoint at the slow corner, with the extracted wires,
# for the stage-balance check
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -format end -group_path_count 1000000 \
  -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/6_final_endpoints.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
