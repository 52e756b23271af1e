# Floorplan additions

source $::env(VSE_ROOT)/flow/columns.tcl

# Reserve M7 over the macro columns
# The top routes its camera and display buses on a third of the M7 tracks,
# in bands over the macro columns. Each band is centred on its column and
# takes the same share of the column's width.
set die [$block getDieArea]
set reserved [expr {($core_ux - $core_lx) / 3.0}]
set macro_total 0.0
dict for {name box} $column_box {
  lassign $box kind x0 x1
  if {$kind eq "macro"} {
    set macro_total [expr {$macro_total + $x1 - $x0}]
  }
}
set share [expr {$reserved / $macro_total}]
set m7 [[ord::get_db_tech] findLayer M7]
dict for {name box} $column_box {
  lassign $box kind x0 x1
  if {$kind ne "macro"} {
    continue
  }
  set margin [expr {($x1 - $x0) * (1.0 - $share) / 2.0}]
  set band_x0 [expr {$x0 + $margin}]
  set band_x1 [expr {$x1 - $margin}]
  # A column at the core's edge keeps at least 1.8 um of M7 outside its
  # band there, for the strap pair that feeds its macros from that side: a
  # wider core's third (the two-lane derivative's) would leave 1.2 um, and
  # the band then moves inward by the difference.
  set edge_room 1.8
  if {$band_x0 - $core_lx < $edge_room} {
    set shift [expr {$edge_room - ($band_x0 - $core_lx)}]
    set band_x0 [expr {$band_x0 + $shift}]
    set band_x1 [expr {$band_x1 + $shift}]
  }
  if {$core_ux - $band_x1 < $edge_room} {
    set shift [expr {$edge_room - ($core_ux - $band_x1)}]
    set band_x0 [expr {$band_x0 - $shift}]
    set band_x1 [expr {$band_x1 - $shift}]
  }
  odb::dbObstruction_create $block $m7 \
    [expr {round($band_x0 * $dbu)}] [$die yMin] \
    [expr {round($band_x1 * $dbu)}] [$die yMax]
  puts [format "Reserved M7 over %s from %.3f to %.3f um" $name $band_x0 $band_x1]
}

# Swap the flip-flops for scan flip-flops
source $::env(VSE_ROOT)/flow/scan_swap.tcl
