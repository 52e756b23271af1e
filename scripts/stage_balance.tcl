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

# Stages of the latency chain
# The specification gives the chain eight stages, whose registers the RTL
# names stage1_ to stage8_. With one lane the latency is nine cycles, and
# the ninth is the holding register of a pixel pair, which is no stage.
set chain {1 2 3 4 5 6 7 8}

# Read the setup endpoints: name, required, arrival, slack
# A pin that stands in several path groups keeps its worst slack.
if {[catch {open $report} channel]} {
  puts stderr "stage balance: FAIL, cannot read $report"
  exit 2
}
set worst_pin [dict create]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
    continue
  }
  if {![dict exists $worst_pin $pin] || $slack < [dict get $worst_pin $pin]} {
    dict set worst_pin $pin $slack
  }
}
close $channel
if {[dict size $worst_pin] == 0} {
  puts stderr "stage balance: FAIL, no timed endpoint in $report"
  exit 2
}

# Group register data pins by unit and chain registers by stage
# A unit is the instance path above the register.
set stages [dict create]
set units [dict create]
set units_failing [dict create]
dict for {pin slack} $worst_pin {
  if {![regexp {^(.*)/D$} $pin -> register]} {
    continue
  }
  set unit [expr {[regexp {^(.*)\.[^.]+$} $register -> prefix] ? $prefix : "(top)"}]
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
    dict set units $unit [list $slack $register]
  }
  dict lappend units_failing $unit [expr {$slack < 0}]

  if {![regexp {(?:^|[./])stage([0-9]+)_} $register -> stage]} {
    continue
  }
  set stage [scan $stage %d]
  if {![dict exists $stages $stage]} {
    dict set stages $stage [list $slack $register 1]
    continue
  }
  lassign [dict get $stages $stage] worst worst_register count
  if {$slack < $worst} {
    set worst $slack
    set worst_register $register
  }
  dict set stages $stage [list $worst $worst_register [incr count]]
}

# Check the stages against the chain
set failures {}
set missing {}
set found {}
foreach stage $chain {
  if {[dict exists $stages $stage]} {
    lappend found $stage
  } else {
    lappend missing $stage
    lappend failures "stage $stage of the chain has no endpoint in $report"
  }
}
foreach stage [lsort -integer [dict keys $stages]] {
  if {$stage ni $chain} {
    lappend failures "registers of stage $stage stand outside the chain of stages [join $chain {, }]"
  }
}
if {[llength $found] == 0} {
  puts "stage balance: FAIL, no stage<N>_ register among [dict size $worst_pin] endpoints of $report"
  exit 1
}

# Print each stage's worst slack against the worst stage
set worst [tcl::mathfunc::min {*}[lmap stage $found {lindex [dict get $stages $stage] 0}]]
set best [tcl::mathfunc::max {*}[lmap stage $found {lindex [dict get $stages $stage] 0}]]
puts [format "Worst stage slack %.1f ps, spread %.1f ps, limit %.1f ps above the worst" $worst [expr {$best - $worst}] $limit]
puts [format "%-6s %9s %9s %9s  %s" stage endpoints slack above "worst register"]
foreach stage $chain {
  if {$stage in $missing} {
    puts [format "%-6s %9d %9s %9s  %s" $stage 0 - - "(none)"]
    continue
  }
  lassign [dict get $stages $stage] slack register count
  set above [expr {$slack - $worst}]
  set mark ""
  if {$above > $limit} {
    set mark "  outside"
    lappend failures [format "stage %d lies %.1f ps above the worst stage, over the %.1f ps limit" $stage $above $limit]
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

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "stage balance: FAIL, $failure"
  }
  exit 1
}
puts [format "stage balance: PASS, stages %s within %.1f ps of the worst" [join $chain {, }] $limit]
