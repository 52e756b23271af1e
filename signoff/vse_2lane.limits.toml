# Goosefish-VSE two-lane derivative: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the 52,000-cell estimate, which was made for two lanes
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5

# Compute clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Ring clock in functional mode
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Every clock in scan shift runs at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Camera streams
[[timing.port]]
name = "cam_*"
modes = ["func"]
input_ns = [0.0, 0.470]

# History stream and row request
[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Eye output to the compositor
[[timing.port]]
name = "eye_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan shift: every port is timed against the 100 MHz test clocks with the ring's 4.0 ns budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Both eyes of one camera row with two gather lanes: one eye row every 1,024
# cycles, both within 2,300 cycles, 40% of an unblanked camera row
[[goal]]
figure = "bench_row_cycles"
max = 2300

# Outline frozen at the derivative's RTL freeze: die 375.516 x 176.31 um
[[goal]]
figure = "die_area_um2"
max = 66207.3
