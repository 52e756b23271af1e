# Flow settings for the two-lane derivative of vse (release 1.3)
# The derivative keeps release 1.0's settings (macros and their columns,
# grid, rows, layers, scan, clock tree, margins) and changes only what this
# file sets after them. The period of clk (943 ps) and the cloning band
# (141 ps) come from the make variables of the grade, and LANES = 2.

include $(VSE_ROOT)/flow/config.mk

# Outline
# The core keeps release 1.0's height, 637 rows (171.99 um). Its width gives
# 52% utilization at the derivative's first synthesis, macros included:
# 73,315 cells of 32,833.7 um2 in synthesis's Liberty areas, of which the
# ten macros are 22,015.1 um2, leave 10,818.6 um2 of standard cells, and
# (10,818.6 + 22,376 um2 of macro outlines) / 0.52 / 171.99 um = 371.16 um,
# rounded up to 6,874 sites of 0.054 um (371.196 um). The die adds 2.16 um
# on every side, as release 1.0's: 375.516 by 176.31 um, 66,207.2 um2.
export DIE_AREA = 0 0 375.516 176.31
export CORE_AREA = 2.16 2.16 373.356 174.15

# Channels
# The center and history channels keep the widths that they have in release
# 1.0's core of 346.842 um (43.8 and 60.3 um), and the two camera channels
# share the rest (67.0 um each, against 54.8 um in release 1.0).
export VSE_KEEP_CHANNELS = 346.842 center history

# Pins
# West and east pins keep release 1.0's heights, and south pins its order
# and offsets from the south-west corner, from release 1.0's routed layout.
export VSE_PIN_TABLE = $(VSE_ROOT)/flow/pins_release10.txt

# Setup margins of the timing repairs
# The repairs aim at release 1.0's 0 ps, and only the chain stages that end
# short of the stage balance band get a margin of their own, as a bound of
# the period less the margin on their endpoints while the repairs after the
# clock tree and at global routing run (flow/stage_margin.tcl). With every
# stage repaired to 0 ps, sign-off's extraction gave release 1.3's lanes'
# stage 3 +28.9 ps and the history lanes' stage 7 +209.6 ps, 180.7 ps apart.
# With the clock gates and only stage 3 bounded 80 ps tighter, it gave stage
# 1 +34.1 ps, stage 5 +39.1 ps, stage 3 +104.3 ps and stage 6 +161.6 ps.
# Release 1.5's layout without a bound on stage 7 gave the history lanes'
# stage 7 +30.1 ps and stage 6 +176.9 ps, 146.8 ps apart (run 59); with 40 ps
# on stage 7 the stages span +80.8 to +167.4 ps.
export SETUP_SLACK_MARGIN = 0
export VSE_STAGE_MARGINS = 1:40 3:60 5:40 7:40
export PRE_GLOBAL_ROUTE_TCL = $(VSE_ROOT)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(VSE_ROOT)/flow/grt_post.tcl

