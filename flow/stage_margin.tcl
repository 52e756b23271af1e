# Setup margins of short chain stages

# Bound a chain stage's endpoints tighter than the period
# VSE_STAGE_MARGINS lists stage:ps pairs. The repairs then give those
# stages their margin while the rest of the design is repaired to 0 ps,
# and the bounds come off before the stage's SDC is written, so no later
# step and no view sees them. The registers are found by the names that
# the stage balance groups (stageN_).
proc stage_margins {action} {
  if {![info exists ::env(VSE_STAGE_MARGINS)] || [string trim $::env(VSE_STAGE_MARGINS)] eq ""} {
    return
  }
  set period [get_property [get_clocks clk] period]
  foreach pair $::env(VSE_STAGE_MARGINS) {
    lassign [split $pair :] stage margin
    set pins {}
    foreach register [all_registers -edge_triggered -cells] {
      if {[regexp "(?:^|\[./\])stage${stage}_" [get_full_name $register]]} {
        lappend pins [get_pins -quiet [get_full_name $register]/D]
      }
    }
    if {[llength $pins] == 0} {
      error "Stage margins: stage $stage has no register"
    }
    if {$action eq "on"} {
      set_max_delay [expr {$period - $margin}] -to $pins
      puts "Stage margins: stage $stage bounded to [expr {$period - $margin}] ps at [llength $pins] endpoints"
    } else {
      unset_path_exceptions -setup -to $pins
      puts "Stage margins: stage $stage bound taken off"
    }
  }
}
