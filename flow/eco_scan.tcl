# Functional ECO: clock taps and scan chains of the new flip-flops

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_place.odb eco_0_base.sdc

set block [ord::get_db_block]
set eco_dir $::env(VSE_ECO_DIR)

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Collect the leaf nets of a clock below a port or clock gate
# A leaf net drives flip-flop clock pins. The walk passes clock
# buffers and stops at other clock gates, whose registers are not on this
# gate's clock.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set sinks 0
    set macros 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        incr macros
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        incr sinks
      }
    }
    # Leave the macros' own clock taps alone
    if {$sinks > 0 && $macros == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Name the clock port behind a flip-flop, as the chains were stitched
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Read the new flip-flops and the clock that the RTL gives each
set registers {}
set channel [open $eco_dir/cones.txt]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "register"} {
    lappend registers [lrange $line 1 end]
  }
}
close $channel

# Tap each flip-flop onto the nearest leaf of its own clock or clock gate
set taps {}
foreach entry $registers {
  lassign $entry name master kind source
  set inst [$block findInst [db_name $name]]
  if {$kind eq "gate"} {
    set gate [$block findInst [db_name $source]]
    if {$gate eq "NULL"} {
      error "eco scan: no clock gate $source for $name"
    }
    set root [[$gate findITerm GCLK] getNet]
  } else {
    set root [[$block findBTerm $source] getNet]
  }
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set length [distance [center [$driver getInst]] [center $inst]]
    if {$best eq "" || $length < $best_distance} {
      set best $leaf
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "eco scan: no clock leaf below $source for $name"
  }
  [$inst findITerm CLK] connect $best
  dict set touched [$best getName] 1
  lappend taps [list $name $source [$best getName] $best_distance]
}

# Give each flip-flop the scan enable of the nearest leaf of its tree
set enable_leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    dict set enable_leaves [$net getName] $net
  }
}
set touched [dict create]
foreach entry $registers {
  set inst [$block findInst [db_name [lindex $entry 0]]]
  set best ""
  set best_distance 0
  dict for {name net} $enable_leaves {
    set length [distance [center [[$net getFirstOutput] getInst]] [center $inst]]
    if {$best eq "" || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "eco scan: no scan enable leaf for [$inst getName]"
  }
  [$inst findITerm SE] connect $best
  dict set touched [$best getName] 1
}

# Stitch each flip-flop into the chain of its clock, after the nearest
# scan flip-flop that does not end a chain
set chained {}
foreach entry $registers {
  set name [lindex $entry 0]
  set inst [$block findInst [db_name $name]]
  set clock [clock_port $inst]
  if {$clock ni {clk ring_clk}} {
    error "eco scan: no clock port behind $name"
  }
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set length [distance [center $other] [center $inst]]
    if {$best ne "" && $length >= $best_distance} {
      continue
    }
    set output [[$other findITerm QN] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set next ""
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next eq "" || [clock_port $other] ne $clock} {
      continue
    }
    set best $other
    set best_distance $length
    set best_next $next
  }
  if {$best eq ""} {
    error "eco scan: no chain of $clock near $name"
  }

  # Take the link from the flip-flop before to the one after
  set own [[$inst findITerm QN] getNet]
  if {$own eq "NULL"} {
    set own [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $own
  }
  $best_next disconnect
  $best_next connect $own
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  dict set touched [$own getName] 1
  dict set touched [[[$best findITerm QN] getNet] getName] 1
  lappend chained [list $name $clock [$best getName] [[$best_next getInst] getName] $best_distance]
}

# Write the taps and links, and the nets whose pins changed
set channel [open $eco_dir/touched_scan.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set micron [$block getDbUnitsPerMicron]
set channel [open $eco_dir/clock_and_scan.txt w]
puts $channel "# register, clock source, leaf net, distance from the leaf's driver (um)"
foreach entry $taps {
  lassign $entry name source leaf length
  puts $channel [format "tap %s %s %s %.1f" $name $source $leaf [expr {double($length) / $micron}]]
}
puts $channel "# register, clock port, flip-flop before, flip-flop after, distance from the one before (um)"
foreach entry $chained {
  lassign $entry name clock before after length
  puts $channel [format "chain %s %s %s %s %.1f" $name $clock $before $after [expr {double($length) / $micron}]]
}
close $channel
puts "eco scan: [llength $taps] flip-flops tapped onto clock leaves and [llength $chained] stitched into chains"

orfs_write_db $::env(RESULTS_DIR)/eco_5_scan.odb
