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
  odb::dbObstruction_create $block $m7 \
    [expr {round(($x0 + $margin) * $dbu)}] [$die yMin] \
    [expr {round(($x1 - $margin) * $dbu)}] [$die yMax]
  puts [format "Reserved M7 over %s from %.3f to %.3f um" $name [expr {$x0 + $margin}] [expr {$x1 - $margin}]]
}

# Swap the flip-flops for scan flip-flops
source $::env(VSE_ROOT)/flow/scan_swap.tcl
