# Timing model of one corner

# Load this corner's libraries only
# A second corner in the session would give the fast model the slow
# corner's clock-to-output delays, which hides hold misses at the top.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Read the constraints
# Behind a clock tree the port budgets count from the mean clock arrival.
set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
read_sdc $::env(VIEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Read the extracted parasitics of this corner
set corner $::env(VIEWS_CORNER)
set spef ""
foreach candidate $::env(VIEWS_SPEF) {
  if {[file exists $candidate]} {
    set spef $candidate
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts "Parasitics of $corner: read from $spef"
} else {
  # Estimate them where the flow wrote no SPEF
  # A placed database has no global routes, so the placement estimate
  # stands in there.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "No global routes to estimate from ($message)"
    estimate_parasitics -placement
    puts "Parasitics of $corner: estimated from the placement, no SPEF"
  } else {
    puts "Parasitics of $corner: estimated from the global routes, no SPEF"
  }
}

# Report the block's own slack at this corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
write_timing_model -library_name vse_$corner -cell_name vse $::env(VIEWS_LIB)
puts "Timing model of $corner written to $::env(VIEWS_LIB)"
