# The 1.15 GHz grade of the block: the block's RTL with release 1.0's outline and pins, and
# clk at 870 ps
include = "signoff/vse_1150.limits.toml"
design = "designs/vse_1150.json"
patience = 3

# The grade's build folder, which a run can name with -D flow=FOLDER
[vars]
flow = "build/flow_1150"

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

# The commit and status handshakes, the commit busy level and the ring reset cross through
# two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_ack", "u_ring.status_request", "u_ring.u_node.commit_request", "u_ring.u_node.commit_busy", "u_ring.u_node.status_ack",
        "u_ring_rst_sync.rst_n_out"]
reason = "request and acknowledge levels of the four-phase commit and status handshakes, and the ring's busy level and reset, which decide whether a copied set is kept through a compute reset"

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
