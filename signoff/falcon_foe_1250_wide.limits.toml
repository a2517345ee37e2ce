# Falcon-FOE 1,250 MHz derivative in the 2:1 outline, sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 86000                   # ceiling: twice the 43,000 cells estimated for the grade

[limits]
ir_drop_pct = 2.5               # static drop per rail
size_ratio = 1.0                # synthesized cells held to the ceiling itself

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # supply mesh on M8 and M9

[power]
macro_mw.fakeram7_128x64 = 2.95 # each SRAM as if accessed every cycle: 2.5 mW at 1.0625 GHz, scaled to 1.25 GHz
macro_mw.fakeram7_256x32 = 2.95
macro_mw.fakeram_256x64 = 2.95

# Longest bound: axi_aresetn to the AXI4-Lite VALID and READY outputs, one AXI cycle
[timing]
max_delay_ns = 1.6

# Clocks: 1.25 GHz core, 625 MHz AXI4-Lite, 100 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in functional mode
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Acquisition at ten lanes: 26 coarse and 2 zoom passes of about 1,030 cycles
[[goal]]
figure = "bench_max_acq_cycles"
max = 28840

# Tracking: estimate out within 1,100 cycles of the last training symbol
[[goal]]
figure = "bench_max_track_latency_cycles"
max = 1100

# Derivative outline: a 2:1 core in a die no larger than that of 2.x
[[goal]]
figure = "die_area_um2"
max = 17407.6

# Power of 2.1: the sign-off workload with each SRAM at 2.95 mW
[[goal]]
figure = "power_mw"
max = 42.0

# Drop margin of 2.1: at most 2.40% on the worse rail
[[goal]]
figure = "ir_drop_pct"
max = 2.40
