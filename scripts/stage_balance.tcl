#!/usr/bin/env tclsh
# Stage balance of the latency chain

set usage "usage: stage_balance.tcl ENDPOINT_REPORT \[LIMIT_PS\]"
if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr $usage
  exit 2
}
lassign $argv report limit
if {$limit eq ""} {
  set limit 141.0
}

# Read the setup endpoints: name, required, arrival, slack
if {[catch {open $report} channel]} {
  puts stderr "stage balance: cannot read $report"
  exit 2
}
set stages [dict create]
set units [dict create]
set endpoints 0
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
    continue
  }
  incr endpoints

  # Group register data pins by unit, that is the instance path above the register
  if {![regexp {^(.*)/D$} $pin -> register]} {
    continue
  }
  set unit [expr {[regexp {^(.*)\.[^.]+$} $register -> prefix] ? $prefix : "(top)"}]
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
    dict set units $unit [list $slack $register]
  }
  dict lappend units_failing $unit [expr {$slack < 0}]

  # Group the chain registers by their stage number
  if {[regexp {(?:^|[./])stage([0-9]+)_} $register -> stage]} {
    set stage [scan $stage %d]
    if {![dict exists $stages $stage] || $slack < [lindex [dict get $stages $stage] 0]} {
      dict set stages $stage [list $slack $register [expr {[dict exists $stages $stage] ? [lindex [dict get $stages $stage] 2] + 1 : 1}]]
    } else {
      dict set stages $stage [lreplace [dict get $stages $stage] 2 2 [expr {[lindex [dict get $stages $stage] 2] + 1}]]
    }
  }
}
close $channel

if {$endpoints == 0} {
  puts stderr "stage balance: no timed endpoint in $report"
  exit 2
}
if {[dict size $stages] == 0} {
  puts stderr "stage balance: no stage<N>_ register among $endpoints endpoints"
  exit 2
}

# Print each stage's worst slack against the worst stage
set worst [tcl::mathfunc::min {*}[lmap {stage entry} $stages {lindex $entry 0}]]
puts [format "Worst stage slack %.1f ps, limit %.1f ps above it" $worst $limit]
puts [format "%-6s %9s %9s %9s  %s" stage endpoints slack above "worst register"]
set outside {}
foreach stage [lsort -integer [dict keys $stages]] {
  lassign [dict get $stages $stage] slack register count
  set above [expr {$slack - $worst}]
  set mark ""
  if {$above > $limit} {
    set mark "  outside"
    lappend outside $stage
  }
  puts [format "%-6s %9d %9.1f %9.1f  %s%s" $stage $count $slack $above $register $mark]
}

# Print each unit's worst register and its failing registers
puts ""
puts [format "%-40s %9s %9s  %s" unit failing slack "worst register"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] slack register
  set failing [tcl::mathop::+ {*}[dict get $units_failing $unit]]
  puts [format "%-40s %9d %9.1f  %s" $unit $failing $slack $register]
}

if {[llength $outside] > 0} {
  puts "Stages outside the limit: [join $outside {, }]"
  exit 1
}
puts "Every stage lies within the limit"
