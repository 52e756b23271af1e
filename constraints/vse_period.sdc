# Period of the compute clock in ps
# Release 1.0 runs clk at 943 ps. A faster grade of the block passes its
# own period in VSE_CLK_PERIOD, as an environment or a Tcl variable, so that
# both grades read the same constraints.
if {[info exists ::env(VSE_CLK_PERIOD)]} {
  set clk_period $::env(VSE_CLK_PERIOD)
} elseif {[info exists ::VSE_CLK_PERIOD]} {
  set clk_period $::VSE_CLK_PERIOD
} else {
  set clk_period 943
}
if {![string is double -strict $clk_period] || $clk_period < 500 || $clk_period > 10000} {
  error "vse_period.sdc: VSE_CLK_PERIOD must be a period in ps, not '$clk_period'"
}
