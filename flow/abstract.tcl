# Block abstract and netlist

read_db $::env(VIEWS_DB)

# Write the abstract with every used layer blocked over the die
# The M7 blockage is cut back to the reserved bands afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)
puts "Abstract written to $::env(VIEWS_RAW_LEF)"

# List the reserved M7 bands
# The final DEF is written after the routing obstructions are deleted, so
# the bands are taken from the database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands [open $::env(VIEWS_BANDS) w]
set count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  puts $bands [format "M7 %.4f %.4f %.4f %.4f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr count
}
close $bands
if {$count == 0} {
  error "abstract: the database has no M7 routing obstruction, so the reserved bands are unknown"
}
puts "Reserved M7 bands: $count, listed in $::env(VIEWS_BANDS)"

# Write the netlist without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "Netlist written to $::env(VIEWS_NETLIST), without [llength $physical] physical-only masters"
