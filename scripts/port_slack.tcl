# Port slack of the routed design

set source [expr {$::env(PORT_SLACK_SOURCE) eq "1"}]
set table $::env(PORT_SLACK_TABLE)

# Give a slack in ps, or none for an unconstrained pin
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  return [format %.4f $value]
}

if {[catch {
  # Read the corner's libraries and the netlist
  puts "port slack: reading [llength $::env(PORT_SLACK_LIBS)] libraries and $::env(PORT_SLACK_NETLIST)"
  foreach library $::env(PORT_SLACK_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(PORT_SLACK_NETLIST)
  link_design vse

  if {$source} {
    # Read the project's constraints as sign-off reads them
    puts "port slack: reading $::env(PORT_SLACK_SDC) with the clock tree built"
    read_spef $::env(PORT_SLACK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SLACK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(PORT_SLACK_SPEF)
  } else {
    # Refuse a standalone file that sources or refers to anything
    set stream [open $::env(PORT_SLACK_SDC)]
    set text [read $stream]
    close $stream
    foreach {pattern what} {{(^|\n)\s*source\s} "a source line" {/opt/signoff} "/opt/signoff" {-reference_pin} "a reference pin"} {
      if {[regexp $pattern $text]} {
        error "$::env(PORT_SLACK_SDC) is not standalone, it holds $what"
      }
    }

    # Read the standalone file alone, ahead of the parasitics
    puts "port slack: reading $::env(PORT_SLACK_SDC) alone"
    read_sdc $::env(PORT_SLACK_SDC)
    read_spef $::env(PORT_SLACK_SPEF)
    if {[info commands at_mean_arrival] ne ""} {
      error "the session defines at_mean_arrival, so the file was not read alone"
    }
  }

  # Collect the slack of every data port
  # A port held by case analysis reports a slack of 0 with no path, so it
  # counts as unconstrained.
  set rows {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slacks {none none}
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
      set slacks [list [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
    }
    lappend rows [list port [get_full_name $port] {*}$slacks]
  }

  # Collect the endpoints of the paths from the inputs
  # An endpoint in several path groups keeps its worst slack.
  set endpoints [dict create]
  foreach {delay column} {max 0 min 1} {
    foreach end [find_timing_paths -path_delay $delay -from [all_inputs -no_clocks] \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [[$end vertex] pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $endpoints $name]} {
        dict set endpoints $name {none none}
      }
      set slacks [dict get $endpoints $name]
      set old [lindex $slacks $column]
      if {$old eq "none" || $slack < $old} {
        dict set endpoints $name [lreplace $slacks $column $column $slack]
      }
    }
  }
  dict for {name slacks} $endpoints {
    lappend rows [list endpoint $name {*}[lmap slack $slacks { slack_text $slack }]]
  }

  # Write the table
  set stream [open $table.new w]
  puts $stream "# kind name setup hold"
  foreach row $rows {
    puts $stream [join $row " "]
  }
  close $stream
  file rename -force $table.new $table
  puts "port slack: [dict size $endpoints] endpoints of input paths and [llength [all_outputs]] outputs written to $table"
} message]} {
  puts "port slack: FAIL, $message"
  exit 1
}
