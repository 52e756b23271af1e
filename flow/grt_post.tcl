# Global route wrap-up

# Take the stage bounds off before the SDC is written
stage_margins off
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
