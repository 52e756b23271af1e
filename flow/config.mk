# Flow settings for vse

export DESIGN_NAME = vse
export PLATFORM = asap7
export FLOW_VARIANT ?= base

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(VSE_NETLIST)
export SDC_FILE = $(VSE_ROOT)/constraints/vse_func.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Libraries
# LVT comes first, so taps, ties and fill are LVT. Every stage is timed at
# the slow corner, and the row buffers add their typical-only views.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# The core is 2 x 84 + 4 = 172 um tall, which snaps to 637 rows of 0.27 um
# (171.99 um). Its width gives 52% utilization at the first synthesis with
# one lane, macros included: (8,643 um2 of cells + 22,376 um2 of macros) /
# 0.52 / 171.99 um = 346.8 um, rounded up to 6,423 sites of 0.054 um
# (346.842 um). The die adds 2.16 um (8 rows) on every side for the pins.
export DIE_AREA = 0 0 351.162 176.31
export CORE_AREA = 2.16 2.16 349.002 174.15

export PRE_FLOORPLAN_TCL = $(VSE_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(VSE_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(VSE_ROOT)/flow/io_pins.tcl
export MACRO_PLACEMENT_TCL = $(VSE_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL = $(VSE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(VSE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(VSE_ROOT)/flow/pdn_check.tcl
export SYNCHRONIZER_LIST ?= $(VSE_SYNCHRONIZERS)

# Macro keep-outs
# Rows stop 3 um from a macro's sides and 2 um from its top and bottom,
# which also removes the rows in the 4 um gap of each stacked pair.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2

# Routing layers
# Signals use M2 to M7, with M1 left to pin access. M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# A target density of 0.50 gave the best placed worst slack of the values
# from 0.45 to 0.70 tried on one netlist (-30 ps, against -70 ps at 0.60).
# The placed slack moves by some 20 ps either way with small changes of
# the netlist, so compare settings over more than one netlist.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TIE_SEPARATION = 0
export POST_GLOBAL_PLACE_TCL = $(VSE_ROOT)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(VSE_ROOT)/flow/place_report.tcl

# Corners
# Every stage from the floorplan on times and repairs both corners: setup
# at SS and hold at FF. The row buffers have a typical view only, which
# serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# The macros' clock pins come off before the tree is built and go back on
# taps of the register tree after it. Timing is repaired after the taps,
# with the SDC read again so that the port budgets follow the tree.
export PRE_CTS_TCL = $(VSE_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(VSE_ROOT)/flow/cts_post.tcl
export VSE_FUNC_SDC = $(VSE_ROOT)/constraints/vse_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Slowest edge at a macro's clock cell that a tap may give, in ps, with the
# placement's wire estimate. Sign-off's limit is the kit's 320 ps, and its
# extraction gave the cells on the root net 18 to 27 ps more than that.
export VSE_MACRO_TAP_SLEW = 200
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# Repair margins
# Hold gets 10 ps over the 8 ps uncertainty for the difference between the
# flow's parasitics and sign-off's extraction.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Setup margins of the shortest chain stages
# Stages 1, 3, 4, 5 and 8 get a bound of the period less 75 ps on their
# endpoints while the repairs after the clock tree and at global routing
# run (flow/stage_margin.tcl). The merge's stage 6 and the history lanes'
# stage 7 come out between +171 and +210 ps, so the short stages need
# about +70 ps to stay within the 141 ps band. With 60 ps bounds on stages
# 3, 5 and 8 alone, stage 1 came out at +42.3 ps, and with stage 1 bounded
# as well, stage 4 at +67.6 ps against stage 6 at +210.1 ps.
export VSE_STAGE_MARGINS = 1:75 3:75 4:75 5:75 8:75
export PRE_GLOBAL_ROUTE_TCL = $(VSE_ROOT)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(VSE_ROOT)/flow/grt_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(VSE_ROOT)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(VSE_ROOT)/flow/final_post.tcl
