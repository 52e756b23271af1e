# Flow's endpoint slack after the ECO

# Load the database with both corners as the ECO step does
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ENDPOINTS_DB) $::env(FLOW_ENDPOINTS_SDC)
set_propagated_clock [all_clocks]
puts "flow endpoints: $::env(RESULTS_DIR)/$::env(FLOW_ENDPOINTS_DB) with $::env(FLOW_ENDPOINTS_SDC)"

# Write setup at the slow corner and hold at the fast one
proc write_endpoints {label} {
  set out $::env(FLOW_ENDPOINTS_DIR)
  report_checks -path_delay max -corner slow -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 1 > $out/${label}_setup.rpt
  report_checks -path_delay min -corner fast -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 1 > $out/${label}_hold.rpt
  set macros [get_cells * -filter "ref_name =~ fakeram*"]
  report_checks -path_delay max -corner slow -from $macros -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 1 > $out/${label}_setup_from_macros.rpt
  report_checks -path_delay min -corner fast -from $macros -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 1 > $out/${label}_hold_from_macros.rpt
  puts [format "flow endpoints: %s, worst setup %.1f ps, worst hold %.1f ps, written to %s" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] $out]
}

# Time with the wires estimated from the placement
# extract_parasitics alone hands the timer no wires, so the ECO's repair
# estimated them from the placement and timed against that estimate.
estimate_parasitics -placement
write_endpoints estimate

# Time with the flow's extraction
# The wires are extracted with the platform's rules as in the ECO step, and
# reach the timer through a SPEF file as in the final report.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_ENDPOINTS_DIR)/flow.spef
read_spef $::env(FLOW_ENDPOINTS_DIR)/flow.spef
write_endpoints extraction
puts "flow endpoints: done"
