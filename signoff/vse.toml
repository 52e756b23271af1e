include = "signoff/vse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/vse/base/1_2_yosys.v"
def = "build/flow/results/asap7/vse/base/6_final.def"
gds = "build/flow/results/asap7/vse/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
