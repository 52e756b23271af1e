# Pin placement

source $::env(VSE_ROOT)/flow/columns.tcl
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]

# A derivative takes every signal pin from a table of another layout's
# pins (scripts/pin_table.py): west and east pins at their heights, south
# pins at their offsets from the die's south-west corner
if {[info exists ::env(VSE_PIN_TABLE)]} {
  set table [open $::env(VSE_PIN_TABLE)]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line pin side layer position
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pins: the table names $pin, which the design lacks"
    }
    switch $side {
      west {set location [list $die_lx [expr {$die_ly + $position}]]}
      east {set location [list $die_ux [expr {$die_ly + $position}]]}
      south {set location [list [expr {$die_lx + $position}] $die_ly]}
      default {error "pins: $pin is on the $side edge, which the table may not name"}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr placed
  }
  close $table
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pins: the table places $placed pins of $signals"
  }
  puts "Placed $placed pins from $::env(VSE_PIN_TABLE)"
  return
}

# Collect the port bits of each interface, in bit order
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
  if {$bit eq ""} {
    set bit 0
  }
  dict lappend ports $base [list $bit $name]
}
set bits [dict create]
dict for {base list} $ports {
  dict set bits $base [lmap entry [lsort -integer -index 0 $list] {lindex $entry 1}]
}

# List the pins of each vertical edge from north to south
set west {}
set east {}
foreach base {cam_l_valid cam_l_sof cam_l_sol cam_l_conf cam_l_disp cam_l_rgb} {
  lappend west {*}[dict get $bits $base]
}
foreach base {cam_r_valid cam_r_sof cam_r_sol cam_r_conf cam_r_disp cam_r_rgb} {
  lappend west {*}[dict get $bits $base]
}
foreach base {hist_req_valid hist_req_ready hist_req_eye hist_req_row hist_valid hist_sol hist_eye hist_row hist_data} {
  lappend east {*}[dict get $bits $base]
}
foreach base {eye_valid eye_right eye_sol eye_sof eye_row eye_data} {
  lappend east {*}[dict get $bits $base]
}

# Place the camera pins west and the history and eye pins east, on M6,
# from north to south over the core height
foreach {side pins x} [list west $west $die_lx east $east $die_ux] {
  set step [expr {($core_uy - $core_ly) / [llength $pins]}]
  set y [expr {$core_uy - $step / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M6 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
  puts "Placed [llength $pins] pins on the $side edge"
}

# Place clocks, resets, ring and the ring's chain in the centre channel
set middle {clk rst_n scan_en ring_clk ring_rst_n ring_in_valid}
lappend middle {*}[dict get $bits ring_in_data] ring_out_valid {*}[dict get $bits ring_out_data]
lappend middle {scan_in[15]} {scan_out[15]}
lassign [dict get $column_box center] kind center_x0 center_x1
set pitch 1.0
set x [expr {($center_x0 + $center_x1) / 2 - $pitch * ([llength $middle] - 1) / 2}]
foreach pin $middle {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_ly] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Spread the compute clock's chain pins over the channels from west to
# east, leaving out the centre group and 4 um at each macro edge
set spans {}
set used 0.0
dict for {name box} $column_box {
  lassign $box kind x0 x1
  if {$kind ne "channel"} {
    continue
  }
  set x0 [expr {$x0 + 4}]
  set x1 [expr {$x1 - 4}]
  if {$name eq "center"} {
    set group_x0 [expr {($center_x0 + $center_x1) / 2 - $pitch * [llength $middle] / 2 - 2}]
    set group_x1 [expr {($center_x0 + $center_x1) / 2 + $pitch * [llength $middle] / 2 + 2}]
    lappend spans [list $x0 $group_x0] [list $group_x1 $x1]
  } else {
    lappend spans [list $x0 $x1]
  }
}
set total 0.0
foreach span $spans {
  set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
}
set chain_pins {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set step [expr {$total / [llength $chain_pins]}]
set along [expr {$step / 2}]
foreach pin $chain_pins {
  set offset $along
  foreach span $spans {
    lassign $span x0 x1
    if {$offset <= $x1 - $x0} {
      break
    }
    set offset [expr {$offset - ($x1 - $x0)}]
  }
  place_pin -pin_name $pin -layer M5 -location [list [expr {$x0 + $offset}] $die_ly] -force_to_die_boundary
  set along [expr {$along + $step}]
}
puts "Placed [expr {[llength $middle] + [llength $chain_pins]}] pins on the south edge"
