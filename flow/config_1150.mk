# Flow settings for the 1.15 GHz grade of vse
# The grade keeps release 1.0's settings (outline, pins, macros, grid,
# scan and clock tree) and changes only what this file sets after them.
# The period of clk (870 ps) and the cloning band (130.5 ps) come from the
# make variables of the grade.

include $(VSE_ROOT)/flow/config.mk
