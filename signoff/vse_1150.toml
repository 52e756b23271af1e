# The 1.15 GHz grade of the block: the block's RTL with release 1.0's outline and pins, and
# clk at 870 ps
include = "signoff/vse_1150.limits.toml"
design = "designs/vse_1150.json"
patience = 3

# The grade's build folder, which a run can name with -D flow=FOLDER, and
# the folder of release 1.1's routed layout, rebuilt by make base GRADE=1150
# as the start of release 1.2's ECO
[vars]
flow = "build/flow_1150"
base = "build/base/vse_1150/flow"

[files]
synth = "$flow/results/asap7/vse/base/1_2_yosys.v"
def = "$flow/results/asap7/vse/base/6_final.def"
gds = "$flow/results/asap7/vse/base/6_final.gds"

# The same constraints as release 1.0's, with the period of clk passed in
[[mode]]
name = "func"
sdc = ["constraints/vse_func.sdc"]
vars = { VSE_CLK_PERIOD = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/vse_shift.sdc"]
vars = { VSE_CLK_PERIOD = "870" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# The compute reset enters the reset synchronizer of the clk domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous compute reset, released through a two-flop synchronizer"

# The ring reset enters the reset synchronizer of the ring_clk domain
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset, released through a two-flop synchronizer"

# The commit and status handshakes cross each way through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_ack", "u_ring.status_request", "u_ring.u_node.commit_request", "u_ring.u_node.status_ack"]
reason = "request and acknowledge levels of the four-phase commit and status handshakes"

# The shadow set is copied in the cycle that the synchronized commit request is seen
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.shadow"]
to = ["u_ring.pending"]
reason = "the shadow set holds still from the commit until the acknowledge returns, because writes are refused while the handshake is busy"

# The status copies are taken when the synchronized status request is seen
[[crossing]]
scheme = "qualified"
from = ["u_ring.status_flags", "u_ring.status_frame_count"]
to = ["u_ring.u_node.flags_copy", "u_ring.u_node.frame_count_copy"]
reason = "the compute domain holds the captured flags and frame count until the acknowledge returns"

# Release 1.2 changes release 1.1's routed layout of the grade by a
# functional ECO. Every cell of the base stays where it is but the gates of
# the replaced cones, which the ECO's cone step removed. The list is written
# by scripts/frozen_except.py from that step's list of removed cells
# (build/flow_1150/eco/removed_cells.txt). The base has release 1.0's pins
# and outline, which release 1.1's sign-off held it to, and the grade's LEF
# is held to release 1.0's below.
[frozen]
start = "$base/results/asap7/vse/base/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the ECO removes the gates of the cones that the new RTL replaces, since nothing reads them"
except = [
  "_062022_",
  "_062023_",
  "_062024_",
  "_063081_",
  "_063082_",
  "_063083_",
  "_063084_",
  "_063085_",
  "_063086_",
  "_063087_",
  "_063088_",
  "_063089_",
  "_063090_",
  "_063091_",
  "_063092_",
  "_063093_",
  "_063094_",
  "_063095_",
  "_063096_",
  "_063097_",
  "_063098_",
  "_063099_",
  "_063100_",
  "_063101_",
  "_063102_",
  "_063103_",
  "_063104_",
  "_063105_",
  "_063106_",
  "_063107_",
  "_063108_",
  "_063109_",
  "_063110_",
  "_063111_",
  "_063112_",
  "_063156_",
  "_063157_",
  "_063225_",
  "_064020_",
  "_064021_",
  "_064022_",
  "_064023_",
  "_064024_",
  "_064025_",
  "_064026_",
  "_064027_",
  "_064028_",
  "_064029_",
  "_064030_",
  "_064031_",
  "_076034_",
  "_076537_",
  "_076755_",
  "_076756_",
  "_076835_",
  "_076836_",
  "_076837_",
  "_076846_",
  "_076872_",
  "_076873_",
  "_076874_",
  "_076941_",
  "_076965_",
  "_076966_",
  "_076967_",
  "_076968_",
  "_076969_",
  "_087312_",
  "_087399_",
  "_087400_",
  "_088699_",
  "_088700_",
  "_088701_",
  "_088702_",
  "_088703_",
  "_088704_",
  "_088705_",
  "_088706_",
  "_088707_",
  "_088708_",
  "_088715_",
  "_088892_",
  "_088893_",
  "_088894_",
  "_088895_",
  "_088945_",
  "_088946_",
  "_088947_",
  "_088948_",
  "_088949_",
  "_088950_",
  "_088951_",
  "_088952_",
  "_088953_",
  "_088955_",
  "_088956_",
  "_088964_",
  "_088965_",
  "_089008_",
  "_089009_",
  "_089010_",
  "_089011_",
  "_089012_",
  "_089013_",
  "_089014_",
  "_089029_",
  "_089030_",
  "_094837_",
  "_094838_",
  "_095084_",
  "_095085_",
  "_095086_",
  "_095087_",
  "_095088_",
  "_095089_",
  "_095090_",
  "_095091_",
  "_095098_",
  "_095099_",
  "_095173_",
  "_095174_",
  "_095178_",
  "_095179_",
  "_095180_",
  "_095181_",
  "_095182_",
  "_095183_",
  "_095184_",
  "_095185_",
  "_095186_",
  "_095187_",
  "_095188_",
  "_095189_",
  "_095196_",
  "_095208_",
  "_095209_",
  "_095210_",
  "_095424_",
  "_095425_",
  "_095426_",
  "_095427_",
  "_095428_",
  "_095429_",
  "_095430_",
  "_095431_",
  "_095432_",
  "_095433_",
  "_095434_",
  "_095435_",
  "_095436_",
  "_095437_",
  "_095438_",
  "_095439_",
  "_095440_",
  "_095441_",
  "_095456_",
  "_095470_",
  "_095504_",
  "_095505_",
  "_097160_",
  "_098367_",
  "_098368_",
  "_098369_",
  "_098370_",
  "_098371_",
  "_103399_",
  "_103400_",
  "_103401_",
  "_103402_",
  "_103403_",
  "_103404_",
  "_103405_",
  "_103406_",
  "_103407_",
  "_103436_",
  "_103437_",
  "_103438_",
  "_104011_",
  "_104809_",
  "_105358_",
  "_105359_",
  "_105360_",
  "_105361_",
  "_105362_",
  "_105363_",
  "_105440_",
  "_105441_",
  "_105442_",
  "_105443_",
  "_105684_",
  "_105685_",
  "rebuffer1201",
  "rebuffer1202",
  "rebuffer1203",
  "rebuffer1204",
  "rebuffer2177",
  "rebuffer2181",
  "rebuffer2182",
  "rebuffer2196",
  "rebuffer2203",
]

# Hand-off views committed with the grade, rebuilt by make views GRADE=1150
# The grade's abstract is release 1.0's, so its LEF is held to that file.
[[rebuilt]]
committed = "views/vse.lef"
built = "$flow/views/vse.lef"

[[rebuilt]]
committed = "views/vse_1150_ss.lib"
built = "$flow/views/vse_ss.lib"

[[rebuilt]]
committed = "views/vse_1150_ff.lib"
built = "$flow/views/vse_ff.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Faults planted for the grade's own checks
# The grade runs release 1.0's own checks through the same make targets,
# with its period, budgets, stage band and build folder from GRADE=1150.
# The faults in release 1.0's configuration cover those scripts, so the
# grade plants only one that its period alone makes a failure.
[[fault]]
patch = "tests/faults/port_budget_1150.patch"
build = "python3 tests/faults/port_budget_1150.py"
command = "make GRADE=1150 CHECK_ONLY=1 liberty-check"
says = "FAIL  vse_ss history inputs budget: hist_req_ready uses"
needs = ["build/flow_1150/views/vse_ss.lib", "build/flow_1150/views/vse_ff.lib", "build/flow_1150/views/vse.lef",
         "build/flow_1150/views/vse.v"]
