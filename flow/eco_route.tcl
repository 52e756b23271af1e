# Functional ECO: routing and timing repair of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_5_scan.odb eco_0_base.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_dir $::env(VSE_ECO_DIR)

# Read the new cells and the nets whose pins changed
set added [dict create]
set channel [open $eco_dir/added_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set added $name 1
}
close $channel
set touched [dict create]
foreach file {touched_cones.txt touched_scan.txt} {
  set channel [open $eco_dir/$file]
  foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] ne "NULL"} {
      dict set touched $name 1
    }
  }
  close $channel
}
puts "eco route: [dict size $added] new cells, [dict size $touched] nets to route again"

# Time the nets that the ECO left alone with sign-off's extraction of the
# base, and the others from placement or from their routed wires
# Slack is in the libraries' unit, ps.
proc time_design {label routed} {
  if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco_6_route.spef
    read_spef -corner slow $::env(RESULTS_DIR)/eco_6_route.spef
    read_spef -corner fast $::env(RESULTS_DIR)/eco_6_route.spef
  } else {
    estimate_parasitics -placement
  }
  read_spef -corner slow $::env(VSE_ECO_SPEF_SLOW)
  read_spef -corner fast $::env(VSE_ECO_SPEF_FAST)
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco route: %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

# Keep every cell and net of the base out of the repair
proc hold_base {on} {
  global block added touched
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
      $inst setDoNotTouch $on
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch $on
    }
  }
}

# Mark a net for the incremental route by taking its pins off and back on
proc touch_net {net} {
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Run one round: repair, legalize the new cells, route what changed
proc eco_round {round} {
  global block added touched
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  remove_fillers
  global_route -start_incremental
  dict for {name flag} $touched {
    touch_net [$block findNet $name]
  }

  # Repair slew, load, setup and hold on the changed nets only
  hold_base 1
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
  hold_base 0

  # Take the repair's new cells and nets into the ECO
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }

  # Legalize the new cells with every other cell locked
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {60 30}
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }

  # Route the changed nets from their guides, clearing their old wires
  global_route -end_incremental
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_6_route_drc_$round.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Route and repair, and repair once more from the routed wires if needed
time_design "placed" 0
eco_round 1
lassign [time_design "routed, round 1" 1] setup hold
if {$setup < 0.0 || $hold < $::env(HOLD_SLACK_MARGIN)} {
  eco_round 2
  time_design "routed, round 2" 1
}

# Write the cells and nets that the ECO added or routed again
set channel [open $eco_dir/added_cells_routed.txt w]
puts $channel [join [lsort [dict keys $added]] \n]
close $channel
set channel [open $eco_dir/touched_routed.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

check_antennas -report_file $::env(REPORTS_DIR)/eco_6_route_antennas.log
orfs_write_db $::env(RESULTS_DIR)/eco_6_route.odb
