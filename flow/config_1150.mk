# Flow settings for the 1.15 GHz grade of vse
# The grade keeps release 1.0's settings (outline, pins, macros, grid,
# scan and clock tree) and changes only what this file sets after them.
# The period of clk (870 ps) and the cloning band (130.5 ps) come from the
# make variables of the grade.

include $(VSE_ROOT)/flow/config.mk

# Setup margins
# The grade's stages lie within its band without the bounds that release
# 1.0's period needs (run 64's trial: spread 75.0 ps against 130.5 ps).
export VSE_STAGE_MARGINS =
export PRE_GLOBAL_ROUTE_TCL =
export POST_GLOBAL_ROUTE_TCL =
