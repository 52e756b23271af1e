# After global placement

# Clone the registers that drive far-spread loads, then stitch the chains,
# so that every copy joins a chain
source $::env(VSE_ROOT)/flow/clone_registers.tcl
source $::env(VSE_ROOT)/flow/scan_stitch.tcl
