# After global placement

# Buffer each reset port whose net reaches a synchronizer directly
# Port buffering left ring_rst_n of release 1.5's vse without one (sign-off's
# electrical check, port_buffers), so a reset pin would sit on the port net.
# The new buffer is kept from the repairs, which took an unmarked one out at
# the clock tree.
foreach port {rst_n ring_rst_n} {
  set net [[ord::get_db_block] findNet $port]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    puts "Reset port $port buffered, buffer kept from the repairs"
  }
}

# Clone the registers that drive far-spread loads, then stitch the chains,
# so that every copy joins a chain
source $::env(VSE_ROOT)/flow/clone_registers.tcl
source $::env(VSE_ROOT)/flow/scan_stitch.tcl
