# Functional ECO: placement of the new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_cones.odb eco_0_base.sdc

set block [ord::get_db_block]
set eco_dir $::env(VSE_ECO_DIR)

# Read the added cells
set added [dict create]
set channel [open $eco_dir/added_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco place: no instance $name"
  }
  dict set added $name $inst
}
close $channel

# Take the signal nets of each new cell, leaving out scan enable and clocks
set scan_en [[$block findBTerm scan_en] getNet]
set links [dict create]
dict for {name inst} $added {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $scan_en || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    lappend nets $net
  }
  dict set links $name $nets
}

# Start each new cell at the mean of the pins it connects to
# Cells that reach only other new cells follow them over the rounds.
set places [dict create]
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  dict for {name nets} $links {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        set other_name [$other getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $added $other_name]} {
          if {![dict exists $places $other_name]} {
            continue
          }
          lassign [dict get $places $other_name] x y
        } elseif {[$other isPlaced]} {
          set box [$other getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set places $next
}
if {[dict size $places] != [dict size $added]} {
  error "eco place: [expr {[dict size $added] - [dict size $places]}] new cells connect to no placed pin"
}
dict for {name place} $places {
  set inst [dict get $added $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Lock every cell of the base, then legalize the new ones into the free sites
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {60 30}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Report how far legalization moved the new cells
set total 0.0
set worst 0.0
set micron [$block getDbUnitsPerMicron]
dict for {name place} $places {
  lassign [[dict get $added $name] getLocation] x y
  set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($micron)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "eco place: %d new cells placed, %.2f um mean and %.2f um largest move from the start" \
  [dict size $added] [expr {$total / [dict size $added]}] $worst]

orfs_write_db $::env(RESULTS_DIR)/eco_4_place.odb
