# Functional ECO: timing of the patched cones

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VSE_ECO_DB) eco_0_base.sdc
set_propagated_clock [all_clocks]

# Estimate every net from placement, or extract the routed wires, then read
# sign-off's extraction of the base over the nets that the ECO left alone
if {[info exists ::env(VSE_ECO_ROUTED)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_timing.spef
  read_spef -corner slow $::env(RESULTS_DIR)/eco_timing.spef
  read_spef -corner fast $::env(RESULTS_DIR)/eco_timing.spef
} else {
  estimate_parasitics -placement
}
read_spef -corner slow $::env(VSE_ECO_SPEF_SLOW)
read_spef -corner fast $::env(VSE_ECO_SPEF_FAST)

# Group the endpoints: stage 8 ends at the output registers of both pixels
set eco_dir $::env(VSE_ECO_DIR)
set changed {}
set channel [open $eco_dir/changed_registers.txt]
foreach name [split [string trim [read $channel]] \n] {
  lappend changed [string map {\[ \\\[ \] \\\]} $name]
}
close $channel
set stage8 {}
set others {}
set absent 0
foreach name $changed {
  set pin [get_pins -quiet "$name/D"]
  if {[llength $pin] == 0} {
    incr absent
    continue
  }
  if {[string match "u_history.u_output.*" $name]} {
    lappend stage8 $pin
  } else {
    lappend others $pin
  }
}

proc worst {pins corner kind} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report the worst slack of each group at SS and FF
set channel [open $::env(VSE_ECO_REPORT) w]
puts $channel "# worst slack in ps, setup at SS and hold at FF, $::env(VSE_ECO_DB)"
puts $channel "# $absent of the [llength $changed] changed registers are not in this database"
foreach {group pins} [list stage_8 $stage8 other_changed $others] {
  puts $channel [format "%-14s setup %8.1f  hold %8.1f  (%d endpoints)" $group \
    [worst $pins slow max] [worst $pins fast min] [llength $pins]]
}
puts $channel [format "%-14s setup %8.1f  hold %8.1f" design [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel
puts [read [open $::env(VSE_ECO_REPORT)]]

# Show the worst stage 8 path
report_checks -path_delay max -corner slow -to $stage8 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -to [concat $stage8 $others] -digits 1
