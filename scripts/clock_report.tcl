# Clock tree report

set corner $::env(CLOCK_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  puts "clock report: corner must be slow or fast, not $corner"
  puts "clock report: FAIL"
  exit 1
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}

# Read the corner's libraries
# The releases are named because the FF folder holds two SIMPLE RVT views.
# The row buffers have a typical view only, which serves both corners.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Read the routed design and its parasitics
puts "clock report: $corner corner, reading $::env(CLOCK_DEF)"
read_def $::env(CLOCK_DEF)
if {$::env(CLOCK_SPEF) eq "estimate"} {
  # Estimate the wires from placement only when asked, for a trial on a tree that is not routed
  puts "clock report: no parasitics, wires estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "clock report: reading $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
}

# Time the clocks as propagated through the tree
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Give the late arrival of a pin's rising clock edge in ps
# An unclocked pin gives an infinite arrival, which counts as none.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# Summarize a list of arrivals as minimum, mean and maximum
proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Sort each clock's sinks into registers and macros
set failed 0
set register_arrival [dict create]
foreach clock {clk ring_clk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set at [arrival $pin]
    if {$at eq ""} {
      continue
    }
    set cell [$pin instance]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      lappend macros $at
    } else {
      lappend registers $at
      dict set register_arrival [get_full_name $cell] $at
    }
  }
  if {[llength $registers] == 0} {
    puts "clock report: $clock reaches no register"
    incr failed
    continue
  }

  # Insertion delay and skew of the registers
  lassign [spread $registers] low mean high
  puts [format "clock report: %s, %d registers, arrival %.1f to %.1f ps, mean %.1f ps" \
    $clock [llength $registers] $low $high $mean]
  puts "FIGURE ${corner}_${clock}_insertion_min_ps [format %.1f $low]"
  puts "FIGURE ${corner}_${clock}_insertion_max_ps [format %.1f $high]"
  puts "FIGURE ${corner}_${clock}_skew_ps [format %.1f [expr {$high - $low}]]"
  if {[llength $macros] > 0} {
    lassign [spread $macros] low mean high
    puts [format "clock report: %s, %d macros, arrival %.1f to %.1f ps" $clock [llength $macros] $low $high]
    puts "FIGURE ${corner}_${clock}_macro_insertion_min_ps [format %.1f $low]"
    puts "FIGURE ${corner}_${clock}_macro_insertion_max_ps [format %.1f $high]"
  }
}

# Skew between related registers, all clocks at once
# The -clocks option of report_clock_skew fails in this release.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Lead of each macro clock pin over the registers launching into it
# A positive lead means the macro is clocked before those registers.
set leads {}
puts [format "%-40s %9s %9s %9s %9s %9s %7s" macro arrival registers first mean last lead]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![string match fakeram* $master]} {
    continue
  }
  set name [get_full_name $cell]
  set clock_pin ""
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      set clock_pin $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  set at ""
  if {$clock_pin ne ""} {
    set at [arrival $clock_pin]
  }
  set launches {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set start_name [get_full_name $start]
    if {[dict exists $register_arrival $start_name]} {
      lappend launches [dict get $register_arrival $start_name]
    }
  }
  if {$at eq "" || [llength $launches] == 0} {
    puts "clock report: $name has no clock arrival or no launching register"
    incr failed
    continue
  }
  lassign [spread $launches] first mean last
  set lead [expr {$mean - $at}]
  lappend leads $lead
  puts [format "%-40s %9.1f %9d %9.1f %9.1f %9.1f %7.1f" $name $at [llength $launches] $first $mean $last $lead]
}
if {[llength $leads] > 0} {
  lassign [spread $leads] low mean high
  puts "FIGURE ${corner}_macro_clock_lead_min_ps [format %.1f $low]"
  puts "FIGURE ${corner}_macro_clock_lead_max_ps [format %.1f $high]"
}

if {$failed > 0 || [llength $leads] == 0} {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: PASS"
