# Clock tree preparation

# Estimate clock wires on M5, where the tree runs, in place of the platform's
# average clock layer, which has more than twice M5's resistance
set_wire_rc -clock -layer M5

# Take the row buffers' clock pins off the tree
# The tree builder would give the macros a branch of their own, balanced
# apart from the registers. They go back on the register tree after it is
# built, on taps ahead of the registers that launch into them. A macro whose
# clock comes through its own clock gate keeps the gate, and the gate's
# clock input comes off the tree in its place.
set ::vse_macro_clocks [dict create]
set ::vse_macro_gates [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    dict set ::vse_macro_gates [$inst getName] [$gate getName]
    dict set ::vse_macro_clocks [$inst getName] [[$gate_clock getNet] getName]
    $gate_clock disconnect
    continue
  }
  dict set ::vse_macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "Clock tree: [dict size $::vse_macro_clocks] macro clock pins taken off the tree,\
  [dict size $::vse_macro_gates] of them through their clock gates"

# Buffer the scan ports
# The chains are stitched after the ports were buffered, so every scan
# input and output still meets a flip-flop pin directly.
foreach port [get_ports {scan_in* scan_out*}] {
  set net [get_nets -of_objects $port]
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_port_buf -net_name scan_port_net
}
puts "Clock tree: [llength [get_ports {scan_in* scan_out*}]] scan ports buffered"
