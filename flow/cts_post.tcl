# Macro clock taps and timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the cell that drives a clock pin's net
proc clock_driver {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# Clock input of a tree cell: a buffer's A or a clock gate's CLK
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Nets from a register's clock pin up to the root, and the clock gates on them
proc clock_path {pin} {
  set nets [list [$pin getNet]]
  set gated 0
  set level 0
  while {[set driver [clock_driver $pin]] ne ""} {
    set pin [clock_input $driver]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      break
    }
    incr level
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated $level
    }
    lappend nets [$pin getNet]
  }
  return [list $nets $gated]
}

# Hang each macro's clock on the register tree
# A macro input needs about 63 ps of hold at FF, and a launcher reaches it
# in about 45 ps, so the macro is clocked ahead of the registers that
# launch into it, but not so far ahead that the registers that take its
# read data miss hold in turn. One macro is written by one unit and read by
# another, and one of them may be gated, so the tap is sought above the
# launcher whose clock arrives first at FF, never below a clock gate, since
# that gate would also stop the macro. Of the levels of that launcher's
# clock path, the macro takes the one that leaves the most hold slack on
# both sides, its inputs and the registers behind its outputs. The macro's
# clock pin gets a cell of its own beside the pin (its clock gate, or else
# a buffer), so the short wire to the pin keeps its large input load off
# the tree.
proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach name [lsort [dict keys $::vse_macro_clocks]] {
  set inst [$block findInst $name]
  set inputs [list]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "$name/[$mterm getName]"]
    }
  }

  # Find the launcher whose clock arrives first
  set earliest ""
  set first_arrival 1e9
  set launchers 0
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set register [$block findInst [get_full_name $start]]
    if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [get_full_name $start]/CLK] arrival_min_rise]
    if {$arrival eq ""} {
      continue
    }
    incr launchers
    if {$arrival < $first_arrival} {
      set first_arrival $arrival
      set earliest $register
    }
  }
  if {$earliest eq ""} {
    error "Clock tree: no launching register of $name is on the tree"
  }

  # Put the macro's clock cell beside its clock pin
  set pin [$inst findITerm clk]
  if {[dict exists $::vse_macro_gates $name]} {
    set cell [$block findInst [dict get $::vse_macro_gates $name]]
    set cell_input [$cell findITerm CLK]
    set net [$pin getNet]
  } else {
    set cell [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
    set cell_input [$cell findITerm A]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $pin connect $net
  }
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - round(4.0 * $dbu) - [[$cell getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + round(4.0 * $dbu)}]
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED

  # Try each level of the launcher's clock path
  # A level whose net is far from the macro gives the clock cell's input a
  # slow edge: the history macros tapped at the root net reached 347 ps at
  # SS in sign-off against the kit's 320 ps. Such a level is taken only
  # when no level keeps the slew within the bound.
  lassign [clock_path [$earliest findITerm CLK]] nets gated
  set outputs [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -flat]
  set input_pin [get_pins "[$cell getName]/[[$cell_input getMTerm] getName]"]
  set best_level -1
  set best_slack -1e9
  set steepest_level -1
  set steepest_slew 1e9
  for {set level [expr {max(1, $gated + 1)}]} {$level < [llength $nets]} {incr level} {
    $cell_input connect [lindex $nets $level]
    estimate_parasitics -placement
    set slew [get_property $input_pin slew_max]
    if {$slew < $steepest_slew} {
      set steepest_slew $slew
      set steepest_level $level
    }
    set slack [expr {min([worst_hold $inputs], [worst_hold $outputs])}]
    if {$slew <= $::env(VSE_MACRO_TAP_SLEW) && $slack > $best_slack} {
      set best_slack $slack
      set best_level $level
    }
    $cell_input disconnect
  }
  if {$best_level < 0} {
    set best_level $steepest_level
  }
  $cell_input connect [lindex $nets $best_level]
  estimate_parasitics -placement
  set input_slack [worst_hold $inputs]
  set output_slack [worst_hold $outputs]
  set macro_arrival [get_property [get_pins $name/clk] arrival_min_rise]
  set tap_slew [get_property $input_pin slew_max]
  $cell_input disconnect
  set tap_net [lindex $nets $best_level]
  $cell_input connect $tap_net
  puts [format "Clock tree: %s on %s through %s from %s, %d levels above the leaf of %s (the first of %d\
    launchers, at %.1f ps), the macro at %.1f ps, hold slack %.1f ps at its inputs and %.1f ps behind it,\
    slew %.1f ps at the clock cell" \
    $name [$net getName] [$cell getName] [$tap_net getName] $best_level [$earliest getName] $launchers \
    $first_arrival $macro_arrival $input_slack $output_slack $tap_slew]
  incr index
}
global_connect

# Time the design with the tree
# The port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(VSE_FUNC_SDC)
source $::env(VSE_ROOT)/flow/scan_hold.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Order the scan chains by their clocks
source $::env(VSE_ROOT)/flow/scan_order.tcl

# Repair setup and hold and legalize
source $::env(VSE_ROOT)/flow/stage_margin.tcl
stage_margins on
repair_timing_helper
stage_margins off
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
