# Endpoint slack of the routed design

set delay [expr {[info exists ::env(ENDPOINTS_DELAY)] ? $::env(ENDPOINTS_DELAY) : "max"}]
if {$delay ni {max min}} {
  puts "endpoints: ENDPOINTS_DELAY must be max or min, not $delay"
  exit 1
}

if {[catch {
  # Read the corner's libraries and the netlist
  puts "endpoints: reading [llength $::env(ENDPOINTS_LIBS)] libraries and $::env(ENDPOINTS_NETLIST)"
  foreach library $::env(ENDPOINTS_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(ENDPOINTS_NETLIST)
  link_design vse

  # Read the parasitics on both sides of the constraints
  # The port budgets of the SDC need the wires to find the mean clock
  # arrival, and a load that the SDC sets after the first read reaches the
  # timer's reduced nets only once the SPEF is read again. Sign-off reads
  # it the same way.
  puts "endpoints: reading $::env(ENDPOINTS_SPEF)"
  read_spef $::env(ENDPOINTS_SPEF)
  set ::clock_tree_built 1
  puts "endpoints: reading $::env(ENDPOINTS_SDC) with the clock tree built"
  read_sdc $::env(ENDPOINTS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(ENDPOINTS_SPEF)

  # Write every endpoint
  report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 1 > $::env(ENDPOINTS_REPORT)
  puts "endpoints: $delay endpoints written to $::env(ENDPOINTS_REPORT)"

  # Write the endpoints of the paths that macros launch
  if {[info exists ::env(ENDPOINTS_FROM_MACROS)]} {
    report_checks -path_delay $delay -from [get_cells * -filter "ref_name =~ fakeram*"] -format end \
      -group_path_count 1000000 -endpoint_path_count 1 -digits 1 > $::env(ENDPOINTS_FROM_MACROS)
    puts "endpoints: $delay endpoints of paths from the macros written to $::env(ENDPOINTS_FROM_MACROS)"
  }

  # Write the worst paths of clk in full
  if {[info exists ::env(ENDPOINTS_PATHS)]} {
    set count [expr {[info exists ::env(ENDPOINTS_PATH_COUNT)] ? $::env(ENDPOINTS_PATH_COUNT) : 5}]
    report_checks -path_delay $delay -path_group clk -group_path_count $count \
      -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin slew cap fanout} \
      -digits 1 > $::env(ENDPOINTS_PATHS)
    puts "endpoints: worst $count paths of clk written to $::env(ENDPOINTS_PATHS)"
  }

  # Write every failing path of clk in full
  if {[info exists ::env(ENDPOINTS_FAILING)]} {
    report_checks -path_delay $delay -path_group clk -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin slew cap fanout} \
      -digits 1 > $::env(ENDPOINTS_FAILING)
    puts "endpoints: failing paths of clk written to $::env(ENDPOINTS_FAILING)"
  }

  # Print the worst slack of both sides
  # Write the slack of the register copies and their originals
  if {[info exists ::env(ENDPOINTS_CLONE_RECORD)]} {
    set ::env(CLONE_RECORD) $::env(ENDPOINTS_CLONE_RECORD)
    set ::env(CLONE_SLACK) $::env(ENDPOINTS_CLONE_SLACK)
    source [file join [file dirname [info script]] clone_slack.tcl]
  }

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} message]} {
  puts "endpoints: FAIL, $message"
  exit 1
}
puts "endpoints: done"
