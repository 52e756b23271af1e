# Power grid

source $::env(VSE_ROOT)/flow/columns.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and the M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put M7 straps in the logic channels and in the strips at the core's east
# and west ends, so that the M7 bands over the macro columns stay free for
# the top's buses. The edge columns get a strip on their outer side, which
# feeds their macros from both sides.
set m7_pitch 5.4
set m7_pair [expr {2 * 0.544 + 0.096}]
dict for {name box} $column_box {
  lassign $box kind x0 x1
  if {$kind ne "channel"} {
    continue
  }
  set first [expr {$x0 + 3.0}]
  set count [expr {int(($x1 - 3.0 - $m7_pair - $first) / $m7_pitch) + 1}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch \
    -offset [expr {$first - $core_lx}] -number_of_straps $count
}
set bands [list]
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set bands [lsort -real -index 0 $bands]
set west_gap [expr {[lindex $bands 0 0] - $core_lx}]
set east_gap [expr {$core_ux - [lindex $bands end 1]}]
foreach {gap offset} [list $west_gap [expr {($west_gap - $m7_pair) / 2.0}] \
                           $east_gap [expr {$core_ux - $core_lx - ($east_gap + $m7_pair) / 2.0}]] {
  if {$gap < $m7_pair + 0.4} {
    error "pdn: a strip of $gap um beside the outer band leaves no room for an M7 strap pair"
  }
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch \
    -offset $offset -number_of_straps 1
}

# The M8 and M9 mesh, with the supply pins on M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

# Vias
# Space the V6 and V8 cuts wider than the via rules' arrays, which break
# the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Row buffers join the M5 straps from their M4 pins
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
