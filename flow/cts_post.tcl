# Macro clock taps and timing repair after the clock tree

set block [ord::get_db_block]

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
# The tap is the input net of the leaf buffer that clocks most of the
# registers launching into the macro, one tree level ahead of them. A macro
# input needs about 50 ps of hold at FF, and the earlier clock takes most of
# it, so that hold repair adds few cells at the macro pins.
foreach name [dict keys $::vse_macro_clocks] {
  set inst [$block findInst $name]
  set inputs [list]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "$name/[$mterm getName]"]
    }
  }
  set counts [dict create]
  foreach start [get_cells -quiet -of_objects [all_fanin -to $inputs -startpoints_only -flat]] {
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
  set tap ""
  set best 0
  dict for {leaf count} $counts {
    if {$count > $best} {
      set best $count
      set tap $leaf
    }
  }
  set pin [$inst findITerm clk]
  if {$tap eq ""} {
    set net [$block findNet [dict get $::vse_macro_clocks $name]]
    puts "Clock tree: $name has no launching register on the tree, back on [$net getName]"
  } else {
    set leaf_inst [$block findInst $tap]
    set input [$leaf_inst findITerm A]
    if {$input eq "NULL"} {
      set input [$leaf_inst findITerm CLK]
    }
    set net [$input getNet]
    puts "Clock tree: $name on [$net getName], ahead of $tap, which clocks $best of its launching registers"
  }
  $pin connect $net
}

# Time the design with the tree
# The port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(VSE_FUNC_SDC)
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
