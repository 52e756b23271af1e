# Floorplan columns

# List the columns from west to east: macro columns hold a buffer pair
# (A north, B south) and logic channels get a planned width in um.
set columns {
  {macro color_l    u_color_l_a u_color_l_b MY}
  {channel camera_l 50}
  {macro disp_l     u_disp_l_a  u_disp_l_b  R0}
  {channel center   40}
  {macro disp_r     u_disp_r_a  u_disp_r_b  MY}
  {channel camera_r 50}
  {macro color_r    u_color_r_a u_color_r_b R0}
  {channel history  55}
  {macro hist       u_hist_a    u_hist_b    R0}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find each buffer by its wrapper's instance name
set macro_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_[a-z_]+)[./]u_ram$} $name -> wrapper]} {
    dict set macro_of $wrapper $inst
  }
}

# Share the width left over by the macros among the channels
set macro_width 0.0
set channel_width 0.0
foreach column $columns {
  lassign $column kind name first
  if {$kind eq "macro"} {
    if {![dict exists $macro_of $first]} {
      error "floorplan: no row buffer named $first.u_ram"
    }
    set master [[dict get $macro_of $first] getMaster]
    set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
  } else {
    set channel_width [expr {$channel_width + $first}]
  }
}
set scale [expr {($core_ux - $core_lx - $macro_width) / $channel_width}]

# A derivative may keep some channels at the widths that they have in a core
# of another width (VSE_KEEP_CHANNELS: that core's width, then the channels'
# names); the other channels share the rest by their planned widths.
set keep_width [dict create]
if {[info exists ::env(VSE_KEEP_CHANNELS)]} {
  set keep_names [lassign $::env(VSE_KEEP_CHANNELS) keep_core]
  set keep_scale [expr {($keep_core - $macro_width) / $channel_width}]
  set kept 0.0
  set free_planned 0.0
  foreach column $columns {
    lassign $column kind name first
    if {$kind ne "channel"} {
      continue
    }
    if {$name in $keep_names} {
      dict set keep_width $name [expr {$first * $keep_scale}]
      set kept [expr {$kept + $first * $keep_scale}]
    } else {
      set free_planned [expr {$free_planned + $first}]
    }
  }
  if {[dict size $keep_width] != [llength $keep_names]} {
    error "floorplan: VSE_KEEP_CHANNELS names a channel that the columns lack: $keep_names"
  }
  set scale [expr {($core_ux - $core_lx - $macro_width - $kept) / $free_planned}]
}

# Lay the columns out from the west edge of the core
set column_box [dict create]
set x $core_lx
foreach column $columns {
  lassign $column kind name first
  if {$kind eq "macro"} {
    set width [expr {[[[dict get $macro_of $first] getMaster] getWidth] / double($dbu)}]
  } elseif {[dict exists $keep_width $name]} {
    set width [dict get $keep_width $name]
  } else {
    set width [expr {$first * $scale}]
  }
  dict set column_box $name [list $kind $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
