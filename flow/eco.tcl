# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Read the routed parasitics
# Sign-off's own extraction, one SPEF for each corner, is read where
# ECO_SPEF_DIR gives it. Otherwise the routed wires are extracted with the
# platform's rules, which serve both corners.
if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/SS.spef]} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
  set parasitics "sign-off's SPEF from $::env(ECO_SPEF_DIR)"
} else {
  # Extract the routed wires with the platform's rules
  # The timer keeps its estimates until the extraction is read back as SPEF.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  set parasitics "the platform's extraction rules"
}
puts "ECO: timing with $parasitics"

# Measure the violations
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "ECO: before, worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

# Repair only what fails
# Hold is repaired to the flow's hold margin, which covers the flow
# extraction's optimism against sign-off on the paths into the macros.
# Fillers come out so that new and resized cells can be placed, the
# changed nets are routed again on top of the standing wires, and the
# fillers go back.
if {$setup < 0.0 || $hold < $::env(HOLD_SLACK_MARGIN)} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
  puts [format "ECO: after, worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  puts "ECO: nothing to repair"
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
