# Row buffer placement

source $::env(VSE_ROOT)/flow/columns.tcl

# Keep each macro's lower edge on the M4 track pitch of 0.048 um, so that
# its pins, which sit on that pitch, land on tracks.
set track [expr {round(0.048 * $dbu)}]

foreach column $columns {
  lassign $column kind name north south orient
  if {$kind ne "macro"} {
    continue
  }
  set x [expr {round([lindex [dict get $column_box $name] 1] * $dbu)}]

  # Stack the pair, A flush north and B flush south
  foreach wrapper [list $north $south] {
    set inst [dict get $macro_of $wrapper]
    set height [[$inst getMaster] getHeight]
    if {$wrapper eq $north} {
      set y [expr {(round($core_uy * $dbu) - $height) / $track * $track}]
    } else {
      set y [expr {(round($core_ly * $dbu) + $track - 1) / $track * $track}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y

    # Shift the origin so the outline, not the origin, sits at x y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Placed %-12s %-18s %s at %.3f %.3f" $wrapper [[$inst getMaster] getName] \
      $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
