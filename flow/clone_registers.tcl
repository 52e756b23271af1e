# Register cloning

set block [ord::get_db_block]

# Candidate thresholds
# A register is cloned when its output reaches at least 32 loads through
# buffers and inverters and its worst slack at placement lies within
# the stage-balance band (15% of the period: 141 ps at 943 ps, 130.5 ps at
# 870 ps, from VSE_CLONE_BAND) of the worst slack of the design. Each copy
# takes about 32 of those loads, and at most four copies are made.
set min_fanout 32
if {![info exists ::env(VSE_CLONE_BAND)] || ![string is double -strict $::env(VSE_CLONE_BAND)]} {
  error "clone_registers.tcl: VSE_CLONE_BAND must give the slack band in ps"
}
set slack_band $::env(VSE_CLONE_BAND)
set loads_per_copy 32
set max_copies 4

# Keep the registers that the crossing entries name out of the candidates
set channel [open $::env(VSE_CROSSING_REGISTERS)]
set keep_out [split [string trim [read $channel]] \n]
close $channel

# Follow a net through buffers and inverters to the loads that do logic
proc clone_leaves {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [clone_leaves [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

# Take the buffers out of a net's tree, so that its loads can be split by
# location; placement repair buffers each copy's net again
proc clone_unbuffer {net} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output $pin
        }
      }
      set output_net [$output getNet]
      if {$output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
        continue
      }
      foreach load [$output_net getITerms] {
        if {$load ne $output} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
      set again 1
      break
    }
  }
  return $removed
}

# Find the candidates
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set limit [expr {$worst + $slack_band}]
set candidates {}
set registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr registers
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  set excluded 0
  foreach prefix $keep_out {
    if {[string first "$prefix\[" $plain] == 0 || [string first "$prefix\$" $plain] == 0 || [string first "$prefix." $plain] == 0} {
      set excluded 1
    }
  }
  set net [[$inst findITerm QN] getNet]
  if {$excluded || $net eq "NULL"} {
    continue
  }
  set fanout [clone_leaves $net]
  if {$fanout < $min_fanout} {
    continue
  }
  set slack [get_property [get_pins $name/QN] slack_max]
  if {$slack eq "INF" || $slack > $limit} {
    continue
  }
  lappend candidates [list $inst $fanout $slack]
}
puts [format "Register cloning: %d of %d scan registers pass %d loads and %.1f ps (worst slack %.1f ps)" \
  [llength $candidates] $registers $min_fanout $limit $worst]

# Split each candidate's own loads into groups by location
# Farthest-point seeds and a few rounds of k-means keep the result the
# same from run to run. The group nearest the register stays with it.
set record [open $::env(REPORTS_DIR)/3_clones.txt w]
puts $record "# register fanout direct_loads slack_ps copies, then each copy with its direct loads and fanout"
set clones 0
set unbuffered 0
foreach candidate $candidates {
  lassign $candidate inst fanout slack
  set net [[$inst findITerm QN] getNet]
  incr unbuffered [clone_unbuffer $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set copies [expr {min($max_copies, max(2, int(ceil(double($fanout) / $loads_per_copy))), [llength $loads])}]
  if {$copies < 2} {
    continue
  }

  lassign [$inst getLocation] origin_x origin_y
  set seeds {}
  set reference [list [list $origin_x $origin_y]]
  while {[llength $seeds] < $copies} {
    set best ""
    set best_distance -1
    foreach load $loads {
      lassign $load iterm x y
      set nearest 1e18
      foreach seed [concat $reference $seeds] {
        lassign $seed sx sy
        set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
      }
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best [list $x $y]
      }
    }
    lappend seeds $best
    set reference {}
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $copies {}]
    foreach load $loads {
      lassign $load iterm x y
      set nearest 0
      set nearest_distance 1e18
      for {set group 0} {$group < $copies} {incr group} {
        lassign [lindex $seeds $group] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $group
        }
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $load]]
    }
    for {set group 0} {$group < $copies} {incr group} {
      set members [lindex $groups $group]
      if {[llength $members] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach load $members {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      lset seeds $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
  }

  # Drop empty groups and keep the group nearest the register first
  set ordered {}
  for {set group 0} {$group < $copies} {incr group} {
    if {[llength [lindex $groups $group]] > 0} {
      lassign [lindex $seeds $group] sx sy
      lappend ordered [list [expr {abs($origin_x - $sx) + abs($origin_y - $sy)}] [lindex $seeds $group] [lindex $groups $group]]
    }
  }
  set ordered [lsort -real -index 0 $ordered]
  set copies [llength $ordered]
  if {$copies < 2} {
    continue
  }

  # Make each copy beside its loads and move the loads over
  set name [$inst getName]
  set line [list [string map {\\ ""} $name] $fanout [llength $loads] [format %.1f $slack] $copies]
  for {set group 1} {$group < $copies} {incr group} {
    lassign [lindex $ordered $group] distance seed members
    set copy_name "${name}_clone$group"
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    foreach pin {D CLK SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "${copy_name}_q"]
    [$copy findITerm QN] connect $copy_net
    foreach load $members {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign $seed x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend line [string map {\\ ""} $copy_name] [llength $members] [clone_leaves $copy_net]
    incr clones
  }
  set line [linsert $line 5 [string map {\\ ""} $name] [llength [lindex $ordered 0 2]] [clone_leaves $net]]
  puts $record $line
}
close $record
puts "Register cloning: $clones copies added for [llength $candidates] registers, $unbuffered buffers taken out of their trees"
