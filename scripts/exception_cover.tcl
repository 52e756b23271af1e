# Endpoints covered by each timing exception

set mode $::env(COVER_MODE)
set root [pwd]

# Give the SDC line that made a call, as file:line
proc site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file] && [file tail [dict get $frame file]] ne "exception_cover.tcl"} {
      return "[string map [list $::root/ {}] [dict get $frame file]]:[dict get $frame line]"
    }
  }
  return "?"
}

# Record a call, and apply it unless it is a path exception
proc record {command real args} {
  lappend ::calls [list $command [site] $real $args]
  if {$command in {set_case_analysis set_disable_timing set_logic_zero set_logic_one}} {
    $real {*}$args
  }
}

# Put a recorder in front of an SDC command
proc hold_back {command} {
  set origin [namespace origin ::$command]
  if {$origin ne "::$command"} {
    rename ::$command {}
  } else {
    set origin ::held_$command
    rename ::$command $origin
  }
  interp alias {} ::$command {} ::record $command $origin
}

# Give the endpoints of the paths that a filter selects, one row each
proc ends {filter} {
  set rows [dict create]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$filter] {
      set object [get_property $end endpoint]
      set pin [get_full_name $object]
      if {[dict exists $rows $pin]} {
        continue
      }
      set start [get_full_name [get_property $end startpoint]]
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      set launch [expr {$launch in {"" NULL} ? "" : [get_name $launch]}]
      set capture [expr {$capture in {"" NULL} ? "" : [get_name $capture]}]
      dict set rows $pin [list $side $start $launch $capture $object]
    }
  }
  return $rows
}

# Name the kind of a covered path and of its endpoint
proc kind {object start launch capture} {
  set pin [get_full_name $object]
  if {[regexp {^(rst_n|ring_rst_n)$} $start]} {
    set path reset
  } elseif {$start eq "scan_en"} {
    set path "scan enable"
  } elseif {[string match scan_in* $start]} {
    set path "scan input"
  } elseif {[string match scan_out* $pin]} {
    set path "scan output"
  } elseif {$launch ne $capture && $launch ne "" && $capture ne ""} {
    set path "crossing $launch to $capture"
  } elseif {![string match */* $start] || ![string match */* $pin]} {
    set path "port of $launch"
  } elseif {[regexp {/(SI|SE)$} $pin]} {
    set path "$launch scan shift"
  } elseif {$launch eq "clk" && $capture eq "clk"} {
    set path "clk data"
  } else {
    set path "$launch data"
  }
  return "$path at [pin_kind $object]"
}

# Name the kind of an endpoint pin
proc pin_kind {pin} {
  if {![string match */* [get_full_name $pin]]} {
    return ports
  }
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return "macro inputs"
  }
  return "[get_property $pin lib_pin_name] pins"
}

# Give the timed setup endpoints
proc timed {} {
  set pins {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set object [get_property $end endpoint]
    dict set pins [get_full_name $object] $object
  }
  return $pins
}

if {[catch {
  puts "exceptions: $mode, reading [llength $::env(COVER_LIBS)] libraries and $::env(COVER_NETLIST)"
  foreach library $::env(COVER_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(COVER_NETLIST)
  link_design vse

  # Read the SDC with the path exceptions held back
  # The wires are left out, because they change no path's ends.
  set ::calls {}
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                   set_case_analysis set_disable_timing set_logic_zero set_logic_one} {
    hold_back $command
  }
  set ::clock_tree_built 1
  source $::env(COVER_SDC)
  set_propagated_clock [all_clocks]
  set output [open $::env(COVER_REPORT) w]
  puts $output [join {mode command site endpoints kinds} \t]

  # Apply the delay limits, which cut no path
  foreach call $::calls {
    lassign $call command site real arguments
    if {$command in {set_max_delay set_min_delay}} {
      $real {*}$arguments
    }
  }

  # Count the endpoints of each path exception
  foreach call $::calls {
    lassign $call command site real arguments
    if {$command ni {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}} {
      continue
    }
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set word [lindex $arguments $at]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
        lappend filter $word [lindex $arguments [incr at]]
      }
    }
    set kinds [dict create]
    dict for {pin row} [ends $filter] {
      lassign $row side start launch capture object
      dict incr kinds [kind $object $start $launch $capture]
    }
    set count [tcl::mathop::+ 0 {*}[dict values $kinds]]
    puts $output [join [list $mode $command $site $count [join [lmap {kind number} $kinds {format "%s %d" $kind $number}] ", "]] \t]
    puts "exceptions: $mode, $command at $site covers $count endpoints"
  }

  # Apply the path exceptions and count what stays timed
  foreach call $::calls {
    lassign $call command site real arguments
    if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
      $real {*}$arguments
    }
  }
  set timed [timed]
  puts $output [join [list $mode timed - [dict size $timed] -] \t]
  puts "exceptions: $mode, [dict size $timed] setup endpoints timed"

  # Count what the case analysis and disabled arcs take away
  foreach call $::calls {
    lassign $call command site real arguments
    if {$command eq "set_case_analysis"} {
      unset_case_analysis [lindex $arguments end]
    } elseif {$command eq "set_disable_timing"} {
      unset_disable_timing {*}$arguments
    } else {
      continue
    }
    set freed [timed]
    set kinds [dict create]
    dict for {pin object} $freed {
      if {![dict exists $timed $pin]} {
        dict incr kinds [pin_kind $object]
      }
    }
    set count [tcl::mathop::+ 0 {*}[dict values $kinds]]
    puts $output [join [list $mode $command $site $count [join [lmap {kind number} $kinds {format "%s %d" $kind $number}] ", "]] \t]
    puts "exceptions: $mode, $command at $site takes $count setup endpoints out of timing"
    $real {*}$arguments
  }

  # Count the arcs that constants and loops disable
  with_output_to_variable text { report_disabled_edges }
  set reasons [dict create]
  foreach line [split $text \n] {
    if {[regexp {\s(constant|loop|cond|bidirect_inst_path|bidirect_net_path|user|tristate_enable)\s*$} $line -> reason]} {
      dict incr reasons $reason
    }
  }
  puts $output [join [list $mode disabled_arcs - [tcl::mathop::+ 0 {*}[dict values $reasons]] \
    [join [lmap {reason number} $reasons {format "%s %d" $reason $number}] ", "]] \t]
  puts "exceptions: $mode, disabled arcs: $reasons"
  close $output
} message]} {
  puts "exceptions: FAIL, $message"
  exit 1
}
puts "exceptions: $mode done"
