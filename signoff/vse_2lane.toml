include = "signoff/vse_2lane.limits.toml"
design = "designs/vse_2lane.json"
patience = 3

# Release 1.3's two-lane derivative, placed and routed from the RTL in its
# own outline (make GRADE=2lane). The layout's build folder can be named
# with -D flow=FOLDER.
[vars]
flow = "build/flow_2lane"

[files]
synth = "$flow/results/asap7/vse/base/1_2_yosys.v"
def = "$flow/results/asap7/vse/base/6_final.def"
gds = "$flow/results/asap7/vse/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vse_shift.sdc"]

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

# Hand-off views committed with the block, rebuilt by make views
[[rebuilt]]
committed = "views/vse_2lane.lef"
built = "$flow/views/vse.lef"

[[rebuilt]]
committed = "views/vse_2lane_ss.lib"
built = "$flow/views/vse_ss.lib"

[[rebuilt]]
committed = "views/vse_2lane_ff.lib"
built = "$flow/views/vse_ff.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Power and static drop in the gather window of camera row 1 of the
# workload, from the left eye's first output beat to the end of the cycle
# of the right eye's last (2,071 cycles), where both lanes gather. The
# times come from make power-window.
[power]
workload = "test=workload"
from_ns = 12312.280
to_ns = 14265.233
