include = "signoff/vse_2lane.limits.toml"
design = "designs/vse_2lane.json"
patience = 3

# Row-averaged power of the two-lane derivative, for the thermal budget,
# beside the gather window's power and drop that signoff/vse_2lane.toml
# judges. Run it with --only power (make GRADE=2lane power-row).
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

# One row period of camera row 1 of the workload (5,120 cycles), from the
# left eye's first output beat to that of row 2 (make power-window)
[power]
workload = "test=workload"
from_ns = 12312.280
to_ns = 17140.440
