include = "signoff/vse.limits.toml"
design = "design.json"
patience = 3

# The build folder, which a run can name with -D flow=FOLDER
[vars]
flow = "build/flow"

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

# Hand-off views committed with the block, rebuilt by make views
[[rebuilt]]
committed = "views/vse.lef"
built = "$flow/views/vse.lef"

[[rebuilt]]
committed = "views/vse_ss.lib"
built = "$flow/views/vse_ss.lib"

[[rebuilt]]
committed = "views/vse_ff.lib"
built = "$flow/views/vse_ff.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Faults planted for the project's own checks
# Each command runs its check with CHECK_ONLY=1 on the files already built.
# The flow's stamps hold the project's own path, so without it make would
# run the whole layout again in the copy. Of a sign-off run's folder the
# copy holds only the report, so the checks that time the routed design read
# the flow's extraction (6_final.spef) in place of sign-off's.
[[fault]]
patch = "tests/faults/scan_enable_tied_low.patch"
build = "python3 tests/faults/scan_enable_tied_low.py"
command = "make CHECK_ONLY=1 scan-shift"
says = "scan shift: 15 of 16 chains pass, FAIL"
needs = ["build/flow/results/asap7/vse/base/6_final.v"]

[[fault]]
patch = "tests/faults/eye_right_reset.patch"
command = "make CHECK_ONLY=1 reset-sim"
says = "reset: eye_right is x"
needs = ["build/flow/results/asap7/vse/base/6_final.v"]

[[fault]]
patch = "tests/faults/extra_output_stage.patch"
command = "make CHECK_ONLY=1 final-latency"
says = "latency 10 cycles with 1 lane(s), not 9"

[[fault]]
patch = "tests/faults/m7_wire_in_band.patch"
build = "python3 tests/faults/m7_wire_in_band.py"
command = "make CHECK_ONLY=1 layout-check"
says = "FAIL  m7 signal outside bands"
needs = ["build/flow/results/asap7/vse/base/6_final.def", "build/flow/views-work/m7_bands.txt"]

[[fault]]
patch = "tests/faults/lef_band_obstructed.patch"
command = "make CHECK_ONLY=1 lef-check"
says = "FAIL LEF check"
needs = ["build/flow/views-work/vse_raw.lef", "build/flow/views-work/m7_bands.txt",
         "build/flow/results/asap7/vse/base/6_final.def"]

[[fault]]
patch = "tests/faults/macro_unmirrored.patch"
build = "env VSE_FAULT_BUILD=build/flow python3 tests/faults/macro_unmirrored.py"
command = "make CHECK_ONLY=1 check-floorplan"
says = "FAIL  orientation u_disp_r_b"
needs = ["build/flow/results/asap7/vse/base/3_place.def", "build/flow/reports/asap7/vse/base/3_clones.txt"]

[[fault]]
patch = "tests/faults/macro_clock_open.patch"
build = "python3 tests/faults/macro_clock_open.py"
command = "make CHECK_ONLY=1 FINAL_SPEF_SLOW=build/flow/results/asap7/vse/base/6_final.spef FINAL_SPEF_FAST=build/flow/results/asap7/vse/base/6_final.spef clock-report"
says = "clock report: u_hist_b.u_ram has no clock arrival or no launching register"
needs = ["build/flow/results/asap7/vse/base/6_final.def", "build/flow/results/asap7/vse/base/6_final.spef"]

[[fault]]
patch = "tests/faults/stage7_renamed.patch"
build = "python3 tests/faults/stage7_renamed.py"
command = "make CHECK_ONLY=1 FINAL_SPEF_SLOW=build/flow/results/asap7/vse/base/6_final.spef final-stage-balance"
says = "stage balance: FAIL, stage 7 of the chain has no endpoint"
needs = ["build/flow/results/asap7/vse/base/6_final.v", "build/flow/results/asap7/vse/base/6_final.spef"]

[[fault]]
patch = "tests/faults/clone_left_out.patch"
build = "env VSE_FAULT_BUILD=build/flow python3 tests/faults/clone_left_out.py"
command = "make CHECK_ONLY=1 check-floorplan"
says = "FAIL  register copies"
needs = ["build/flow/results/asap7/vse/base/3_place.def", "build/flow/reports/asap7/vse/base/3_clones.txt"]

[[fault]]
patch = "tests/faults/liberty_arc_dropped.patch"
build = "python3 tests/faults/liberty_arc_dropped.py"
command = "make CHECK_ONLY=1 liberty-check"
says = "hist_valid has no setup arc to clk"
needs = ["build/flow/views/vse_ss.lib", "build/flow/views/vse_ff.lib", "build/flow/views/vse.lef",
         "build/flow/views/vse.v"]

[[fault]]
patch = "tests/faults/clone_input_moved.patch"
build = "env VSE_FAULT_BUILD=build/flow VSE_FAULT_COPY=first python3 tests/faults/clone_input_moved.py"
command = "make CHECK_ONLY=1 clone-check"
says = "merge clones: FAIL"
needs = ["build/flow/results/asap7/vse/base/3_place.v", "build/flow/reports/asap7/vse/base/3_clones.txt"]

[[fault]]
patch = "tests/faults/row_ends_early.patch"
command = "bash tests/formal/run.sh"
says = "formal: FAIL"

