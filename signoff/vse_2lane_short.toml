include = "signoff/vse_2lane.limits.toml"
design = "designs/vse_2lane.json"
patience = 3

# Power and static drop of the two-lane derivative in a gather window at
# the shortest row period, where the next camera row lands and its history
# rows stream through the gather, beside the workload's window that
# signoff/vse_2lane.toml judges. Run it with --only power (make GRADE=2lane
# power-short).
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

# Gather window of camera row 1 of the shortest_period run (rows every
# 2,600 cycles, camera R 512 cycles ahead), from the left eye's first output
# beat to the end of the cycle of the right eye's last (2,071 cycles), while
# row 2 lands on both cameras (tests/power/run.sh shortest_period)
[power]
workload = "test=shortest_period"
from_ns = 9935.920
to_ns = 11888.873
