# Scan chain order by clock arrival

namespace eval scan_order {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the hold scene and the slack to keep at the scan inputs
# The order aims 5 ps above the repair's hold margin, because the setup
# repair that follows speeds up flip-flops (mostly by Vt swaps) and took a
# median 1 ps and at the 5th percentile 10 ps off the scan inputs' hold
# slack on the release 1.3 layout.
set scan_order::hold_scene fast
set scan_order::target [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
if {[lsearch [lmap scene [sta::corners] {$scene name}] $scan_order::hold_scene] < 0} {
  error "scan order: no scene $scan_order::hold_scene to time hold in"
}

proc scan_pin {inst name} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]
}

# Read the early and late rising arrival of a clock pin at the hold scene
proc hold_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene $scan_order::hold_scene $pin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "scan order: no clock arrival at [get_full_name $pin]"
}

proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Find the scan loads behind a net, through buffers
# Placement buffered some flip-flop outputs, so a scan input can sit on a
# buffer's output. The net that feeds it stays the launching flip-flop's
# scan net, and the buffers stay as they are.
proc scan_load {net out_buffer} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list $inst $net]
      } elseif {$inst eq $out_buffer} {
        lappend found [list end $net]
      } elseif {$pin eq "A" && [string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Trace each chain from its scan input to its scan output buffer
set chains {}
set scan_net [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_buffer [$block findInst "scan_out_buf_$chain"]
  if {$port eq "NULL" || $out_buffer eq "NULL"} {
    error "scan order: chain $chain has no scan_in port or scan_out_buf_$chain"
  }
  set net [$port getNet]
  set start_net ""
  set members {}
  while {1} {
    set found [scan_load $net $out_buffer]
    if {[llength $found] != 1} {
      error "scan order: chain $chain has [llength $found] scan loads behind [$net getName] after [llength $members] flip-flops"
    }
    lassign [lindex $found 0] next feed
    if {[llength $members] == 0} {
      set start_net $feed
    } else {
      dict set scan_net [lindex $members end] $feed
    }
    if {$next eq "end"} {
      break
    }
    if {[lsearch -exact $members $next] >= 0} {
      error "scan order: chain $chain loops back to [$next getName]"
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: [$next getName] has no QN net"
    }
  }
  set start_inst [[$start_net getFirstOutput] getInst]
  lappend chains [list $start_net $start_inst $members $out_buffer]
}

# Read each flip-flop's leaf net, clock arrival and clock path
set scan_order::leaf [dict create]
set scan_order::early [dict create]
set scan_order::late [dict create]
set scan_order::ancestors [dict create]
set scan_order::point_early [dict create]
set scan_order::point_late [dict create]
foreach entry $chains {
  foreach inst [lindex $entry 2] {
    set net [[$inst findITerm CLK] getNet]
    dict set scan_order::leaf $inst [$net getName]
    lassign [hold_arrival [scan_pin $inst CLK]] clock_early clock_late
    dict set scan_order::early $inst $clock_early
    dict set scan_order::late $inst $clock_late
    set path {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set name [$cell getName]
      lappend path $name
      if {![dict exists $scan_order::point_early $name]} {
        lassign [hold_arrival [scan_pin $cell [[$driver getMTerm] getName]]] point_arrival_early point_arrival_late
        dict set scan_order::point_early $name $point_arrival_early
        dict set scan_order::point_late $name $point_arrival_late
      }
      set input [$cell findITerm CLK]
      if {$input eq "NULL"} {
        set input [$cell findITerm A]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    dict set scan_order::ancestors $inst $path
  }
}

# Estimate the hold skew from a launching to a capturing flip-flop
# The common clock path is credited as the timer's reconvergence
# pessimism removal does, from the last cell that both clock paths share.
proc hold_skew {launch capture} {
  set credit 0.0
  set shared [dict get $scan_order::ancestors $capture]
  foreach point [dict get $scan_order::ancestors $launch] {
    if {[lsearch -exact $shared $point] >= 0} {
      set credit [expr {[dict get $scan_order::point_late $point] - [dict get $scan_order::point_early $point]}]
      break
    }
  }
  return [expr {[dict get $scan_order::late $capture] - [dict get $scan_order::early $launch] - $credit}]
}

# Take each flip-flop's hold budget from its present scan path
# The budget is the hold slack at the next scan input plus the skew to it,
# that is the launching flip-flop's clock-to-output and wire less hold time
# and uncertainty. It moves with the next flip-flop's clock alone.
set si_pins {}
foreach entry $chains {
  foreach inst [lindex $entry 2] {
    lappend si_pins [scan_pin $inst SI]
  }
}
set si_slack [dict create]
foreach path_end [find_timing_paths -path_delay min -to $si_pins -scene $scan_order::hold_scene -group_path_count [llength $si_pins] -endpoint_path_count 1 -slack_max 1e6] {
  set iterm [sta::sta_to_db_pin [[$path_end vertex] pin]]
  dict set si_slack [$iterm getInst] [sta::time_sta_ui [$path_end slack]]
}
set scan_order::budget [dict create]
set budgets {}
foreach entry $chains {
  set members [lindex $entry 2]
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set launch [lindex $members $index]
    set capture [lindex $members $index+1]
    if {![dict exists $si_slack $capture]} {
      error "scan order: no hold path to [$capture getName]/SI"
    }
    set value [expr {[dict get $si_slack $capture] + [hold_skew $launch $capture]}]
    dict set scan_order::budget $launch $value
    lappend budgets $value
  }
}
set scan_order::median_budget [lindex [lsort -real $budgets] [expr {[llength $budgets] / 2}]]

proc scan_slack {launch capture} {
  set value $scan_order::median_budget
  if {[dict exists $scan_order::budget $launch]} {
    set value [dict get $scan_order::budget $launch]
  }
  return [expr {$value - [hold_skew $launch $capture]}]
}

proc order_cost {order} {
  set wire 0
  set short 0
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set launch [lindex $order $index]
    set capture [lindex $order $index+1]
    incr wire [scan_distance $launch $capture]
    if {[scan_slack $launch $capture] < $scan_order::target} {
      incr short
    }
  }
  return [list $wire $short]
}

# Count the change in short borders and wire when a group goes in (sign 1)
# or out (sign -1) between two others, either of which can be missing
proc border_change {before group after sign} {
  upvar border_short border_short border_wire border_wire
  set short 0
  set wire 0
  if {$before ne ""} {
    incr short [dict get $border_short $before,$group]
    incr wire [dict get $border_wire $before,$group]
  }
  if {$after ne ""} {
    incr short [dict get $border_short $group,$after]
    incr wire [dict get $border_wire $group,$after]
  }
  if {$before ne "" && $after ne ""} {
    incr short -[dict get $border_short $before,$after]
    incr wire -[dict get $border_wire $before,$after]
  }
  return [list [expr {$sign * $short}] [expr {$sign * $wire}]]
}

# Order each chain by leaf nets
# The flip-flops of one leaf net stay together, in their present order.
# The groups start in the order of their mean place in the chain, and a
# group whose border with the one before falls short of the hold target is
# moved to the place that removes the most short borders for the least
# wire.
set total_before 0
set total_after 0
set short_before 0
set short_after 0
set orders {}
set chain 0
foreach entry $chains {
  lassign $entry start_net start_inst members out_buffer

  # Group the flip-flops by leaf net
  set groups [dict create]
  set places [dict create]
  set index 0
  foreach inst $members {
    dict lappend groups [dict get $scan_order::leaf $inst] $inst
    dict lappend places [dict get $scan_order::leaf $inst] $index
    incr index
  }
  set keyed {}
  dict for {name group} $groups {
    set sum [tcl::mathop::+ {*}[dict get $places $name]]
    lappend keyed [list [expr {double($sum) / [llength $group]}] $group]
  }
  set sequence [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set count [llength $sequence]

  # Price every border between two groups
  set border_short [dict create]
  set border_wire [dict create]
  for {set first 0} {$first < $count} {incr first} {
    set launch [lindex $sequence $first end]
    for {set second 0} {$second < $count} {incr second} {
      if {$first == $second} {
        continue
      }
      set capture [lindex $sequence $second 0]
      dict set border_short $first,$second [expr {[scan_slack $launch $capture] < $scan_order::target}]
      dict set border_wire $first,$second [scan_distance $launch $capture]
    }
  }

  # Move groups off short borders
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions $index
  }
  for {set pass 0} {$pass < 4 * $count} {incr pass} {
    set moved 0
    for {set border 0} {$border < $count - 1 && !$moved} {incr border} {
      if {![dict get $border_short [lindex $positions $border],[lindex $positions $border+1]]} {
        continue
      }
      foreach from [list [expr {$border + 1}] $border] {
        set group [lindex $positions $from]
        set rest [lreplace $positions $from $from]
        set before [expr {$from > 0 ? [lindex $positions $from-1] : ""}]
        set after [lindex $positions $from+1]
        lassign [border_change $before $group $after -1] lift_short lift_wire
        set best ""
        for {set to 0} {$to <= [llength $rest]} {incr to} {
          if {$to == $from} {
            continue
          }
          set left [expr {$to > 0 ? [lindex $rest $to-1] : ""}]
          lassign [border_change $left $group [lindex $rest $to] 1] drop_short drop_wire
          set key [list [expr {$lift_short + $drop_short}] [expr {$lift_wire + $drop_wire}] $to]
          if {$best eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
            set best $key
          }
        }
        if {$best ne "" && [lindex $best 0] < 0} {
          set positions [linsert $rest [lindex $best 2] $group]
          set moved 1
          break
        }
      }
    }
    if {!$moved} {
      break
    }
  }
  set order [concat {*}[lmap position $positions {lindex $sequence $position}]]

  # Compare the wire and short borders of both orders
  lassign [order_cost $members] wire_before short_count_before
  lassign [order_cost $order] wire_after short_count_after
  set wire_before [expr {$wire_before + [scan_distance $start_inst [lindex $members 0]] + [scan_distance [lindex $members end] $out_buffer]}]
  set wire_after [expr {$wire_after + [scan_distance $start_inst [lindex $order 0]] + [scan_distance [lindex $order end] $out_buffer]}]
  incr total_before $wire_before
  incr total_after $wire_after
  incr short_before $short_count_before
  incr short_after $short_count_after
  puts [format "scan order: chain %2d, %4d flip-flops on %2d leaf nets, scan wire %6.0f to %6.0f um, %3d to %3d links below %.0f ps" \
    $chain [llength $members] $count [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] \
    $short_count_before $short_count_after $scan_order::target]
  lappend orders [list $start_net $order $out_buffer]
  incr chain
}

# Restitch the scan inputs in the new order
# Only SI pins and the scan output buffers' inputs move. Each scan net
# keeps exactly one scan load, so no net or buffer is added or removed.
foreach entry $orders {
  lassign $entry net order out_buffer
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [dict get $scan_net $inst]
  }
  [$out_buffer findITerm A] connect $net
}

# Trace the chains again and compare them with the new order
set chain 0
foreach entry $orders {
  lassign $entry net order out_buffer
  set traced {}
  while {1} {
    set found [scan_load $net $out_buffer]
    if {[llength $found] != 1} {
      error "scan order: restitched chain $chain has [llength $found] scan loads behind [$net getName]"
    }
    set next [lindex $found 0 0]
    if {$next eq "end" || [llength $traced] > [llength $order]} {
      break
    }
    lappend traced $next
    set net [[$next findITerm QN] getNet]
  }
  if {$traced ne $order} {
    error "scan order: restitched chain $chain does not run through its [llength $order] flip-flops in the new order"
  }
  incr chain
}
puts "scan order: $chain chains traced from scan_in to scan_out_buf in the new order"

estimate_parasitics -placement
puts [format "scan order: scan wire %.0f to %.0f um, %d to %d links below %.0f ps of estimated hold slack" \
  [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}] $short_before $short_after $scan_order::target]
