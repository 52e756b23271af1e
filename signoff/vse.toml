include = "signoff/vse.limits.toml"
design = "design.json"
patience = 3

# The layout's build folder, which a run can name with -D flow=FOLDER, and
# the folder of release 1.0's routed layout, rebuilt by make base as the
# start of release 1.2's ECO
[vars]
flow = "build/flow"
base = "build/base/vse/flow"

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

# Release 1.2 changes release 1.0's routed layout by a functional ECO. Every
# cell of the base stays where it is but the gates of the replaced cones,
# which the ECO's cone step removed. The list is written by
# scripts/frozen_except.py from that step's list of removed cells
# (build/flow/eco/removed_cells.txt).
[frozen]
start = "$base/results/asap7/vse/base/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the ECO removes the gates of the cones that the new RTL replaces, since nothing reads them"
except = [
  "_072038_",
  "_072039_",
  "_072040_",
  "_072718_",
  "_072719_",
  "_072720_",
  "_072721_",
  "_072722_",
  "_072723_",
  "_072724_",
  "_072725_",
  "_072726_",
  "_072727_",
  "_072728_",
  "_072729_",
  "_072730_",
  "_072731_",
  "_072732_",
  "_072733_",
  "_072734_",
  "_072735_",
  "_072736_",
  "_072737_",
  "_072738_",
  "_072739_",
  "_072740_",
  "_072741_",
  "_072742_",
  "_072743_",
  "_072744_",
  "_072745_",
  "_072746_",
  "_072747_",
  "_072748_",
  "_072749_",
  "_072750_",
  "_072751_",
  "_072752_",
  "_072753_",
  "_072754_",
  "_072755_",
  "_072756_",
  "_072757_",
  "_072758_",
  "_072759_",
  "_072760_",
  "_072761_",
  "_072762_",
  "_072763_",
  "_072764_",
  "_072765_",
  "_072766_",
  "_072767_",
  "_072768_",
  "_072769_",
  "_072770_",
  "_072771_",
  "_072772_",
  "_072773_",
  "_072774_",
  "_072776_",
  "_072778_",
  "_072779_",
  "_072780_",
  "_072781_",
  "_072782_",
  "_072783_",
  "_072784_",
  "_072785_",
  "_072786_",
  "_072787_",
  "_072788_",
  "_072789_",
  "_072790_",
  "_072791_",
  "_072792_",
  "_072793_",
  "_072794_",
  "_072795_",
  "_072796_",
  "_072797_",
  "_072798_",
  "_072799_",
  "_072800_",
  "_072801_",
  "_072802_",
  "_072803_",
  "_072804_",
  "_072805_",
  "_072806_",
  "_072807_",
  "_072808_",
  "_072809_",
  "_072810_",
  "_072811_",
  "_085903_",
  "_086868_",
  "_086869_",
  "_086870_",
  "_086871_",
  "_086872_",
  "_086873_",
  "_086874_",
  "_086875_",
  "_086876_",
  "_086877_",
  "_086878_",
  "_086879_",
  "_086880_",
  "_086881_",
  "_086882_",
  "_086883_",
  "_086884_",
  "_086885_",
  "_086886_",
  "_086887_",
  "_086888_",
  "_086889_",
  "_086890_",
  "_086891_",
  "_086892_",
  "_086893_",
  "_086894_",
  "_086895_",
  "_086896_",
  "_086897_",
  "_086898_",
  "_086899_",
  "_086900_",
  "_086901_",
  "_086902_",
  "_086903_",
  "_086904_",
  "_086905_",
  "_086906_",
  "_086907_",
  "_086908_",
  "_086909_",
  "_086910_",
  "_086911_",
  "_086912_",
  "_086913_",
  "_086914_",
  "_086915_",
  "_086916_",
  "_086917_",
  "_086918_",
  "_086919_",
  "_086920_",
  "_086921_",
  "_087292_",
  "_087293_",
  "_087294_",
  "_087295_",
  "_087296_",
  "_087297_",
  "_094822_",
  "_094823_",
  "_095595_",
  "_095596_",
  "_095597_",
  "_095598_",
  "_095599_",
  "_095650_",
  "_095651_",
  "_095652_",
  "_095653_",
  "_095654_",
  "_095655_",
  "_095656_",
  "_095657_",
  "_095658_",
  "_095659_",
  "_095660_",
  "_095661_",
  "_095665_",
  "_095769_",
  "_095770_",
  "_095772_",
  "_095773_",
  "_099478_",
  "_099479_",
  "_099480_",
  "_099481_",
  "_099482_",
  "_099483_",
  "_099484_",
  "_099485_",
  "_099486_",
  "_099487_",
  "_099488_",
  "_099783_",
  "_099784_",
  "_099785_",
  "_099786_",
  "_099787_",
  "_100492_",
  "_100493_",
  "_100494_",
  "_100495_",
  "_100496_",
  "_100497_",
  "_100498_",
  "_100499_",
  "rebuffer1203",
  "rebuffer1518",
  "rebuffer1519",
  "rebuffer1520",
  "rebuffer2031",
  "rebuffer2032",
  "rebuffer2043",
  "rebuffer5568",
  "rebuffer5569",
  "rebuffer5571",
  "rebuffer5868",
  "rebuffer5869",
  "rebuffer941",
]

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
# the flow's extraction (6_final.spef) in place of sign-off's. Release 1.2's
# layout keeps the placement of its base, so the checks of the placed design
# (check-floorplan, clone-check) run on the base's.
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
build = "python3 tests/faults/macro_unmirrored.py"
command = "make CHECK_ONLY=1 BUILD=build/base/vse/flow check-floorplan"
says = "FAIL  orientation u_disp_r_b"
needs = ["build/base/vse/flow/results/asap7/vse/base/3_place.def", "build/base/vse/flow/reports/asap7/vse/base/3_clones.txt"]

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
build = "python3 tests/faults/clone_left_out.py"
command = "make CHECK_ONLY=1 BUILD=build/base/vse/flow check-floorplan"
says = "FAIL  register copies"
needs = ["build/base/vse/flow/results/asap7/vse/base/3_place.def", "build/base/vse/flow/reports/asap7/vse/base/3_clones.txt"]

[[fault]]
patch = "tests/faults/liberty_arc_dropped.patch"
build = "python3 tests/faults/liberty_arc_dropped.py"
command = "make CHECK_ONLY=1 liberty-check"
says = "hist_valid has no setup arc to clk"
needs = ["build/flow/views/vse_ss.lib", "build/flow/views/vse_ff.lib", "build/flow/views/vse.lef",
         "build/flow/views/vse.v"]

[[fault]]
patch = "tests/faults/clone_input_moved.patch"
build = "python3 tests/faults/clone_input_moved.py"
command = "make CHECK_ONLY=1 BUILD=build/base/vse/flow clone-check"
says = "merge clones: FAIL"
needs = ["build/base/vse/flow/results/asap7/vse/base/3_place.v"]

[[fault]]
patch = "tests/faults/row_ends_early.patch"
command = "bash tests/formal/run.sh"
says = "formal: FAIL"

# Faults planted for the checks of release 1.2's ECO
[[fault]]
patch = "tests/faults/base_wire_cut.patch"
build = "python3 tests/faults/base_wire_cut.py"
command = "make CHECK_ONLY=1 base-check"
says = "base figures: FAIL"
needs = ["build/base/vse/flow/results/asap7/vse/base/6_final.def", "build/base/vse/signoff/report.json"]

[[fault]]
patch = "tests/faults/weight_left_out.patch"
command = "make CHECK_ONLY=1 eco-changed"
says = "changed registers: FAIL"
needs = ["build/base/vse/flow/results/asap7/vse/base/1_2_yosys.v"]
