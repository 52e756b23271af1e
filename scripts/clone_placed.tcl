# Placed slack of cloned registers on a layout without copies

# Load the placed design as the placement step leaves it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
estimate_parasitics -placement

# Write the slack of each original in the clone record
set ::env(CLONE_ORIGINALS_ONLY) 1
source $::env(VSE_ROOT)/scripts/clone_slack.tcl
