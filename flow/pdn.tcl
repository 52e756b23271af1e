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

# Put M7 straps in the logic channels only, so that the M7 bands over the
# macro columns stay free for the top's buses
set m7_pitch 10.8
dict for {name box} $column_box {
  lassign $box kind x0 x1
  if {$kind ne "channel"} {
    continue
  }
  set first [expr {$x0 + 3.0}]
  set count [expr {int(($x1 - 3.0 - 1.2 - $first) / $m7_pitch) + 1}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch \
    -offset [expr {$first - $core_lx}] -number_of_straps $count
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
