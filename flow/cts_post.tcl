# Macro clock taps and timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock net of a register's clock pin and the cell that drives it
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

# Hang each macro's clock pin on the register tree
# A macro input needs about 50 ps of hold at FF, so the macro is clocked
# ahead of the registers that launch into it. Its clock pin gets a buffer
# of its own beside the pin, fed from the tree two levels above the leaf
# buffer that clocks most of those registers. The buffer's delay is about
# that of one tree level, so the macro's clock comes one level, some 20 to
# 25 ps, ahead of the registers, and the short wire to the pin keeps its
# large input load off the tree.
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

  # Count the launching registers under each leaf buffer
  set counts [dict create]
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set register [$block findInst [get_full_name $start]]
    if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
      continue
    }
    set leaf [clock_driver [$register findITerm CLK]]
    if {$leaf eq ""} {
      continue
    }
    dict incr counts [$leaf getName]
  }
  set leaf ""
  set best 0
  dict for {candidate count} $counts {
    if {$count > $best} {
      set best $count
      set leaf $candidate
    }
  }
  if {$leaf eq ""} {
    error "Clock tree: no launching register of $name is on the tree"
  }

  # Go up two levels from the leaf buffer
  set tap_net [[[$block findInst $leaf] findITerm A] getNet]
  set parent [clock_driver [[$block findInst $leaf] findITerm A]]
  if {$parent ne "" && [$parent findITerm A] ne "NULL"} {
    set tap_net [[$parent findITerm A] getNet]
  }

  # Add the macro's clock buffer beside its clock pin
  set pin [$inst findITerm clk]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - round(4.0 * $dbu) - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + round(4.0 * $dbu)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $name on [$net getName] from [$tap_net getName], two levels above $leaf, which clocks $best of its launching registers"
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

# Repair setup and hold and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
