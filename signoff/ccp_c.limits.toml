# CCP decision unit, C-stepping: the B-stepping's limits (hold uncertainty and transition of its ECO)
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every SRAM draws 2 mW for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 2.0 }

# data-net transition; crossings and asynchronous inputs within one fast period
[timing]
max_slew_ns = 0.100
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# luma residual stream; lu_ready shares its budget
[[timing.port]]
name = "lu_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# chroma residual stream and descriptor; ch_ready shares its budget
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# decision stream; dec_ready shares its budget
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# register port, on rclk
[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# other functional ports (scan and test pins when idle): half a period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift, at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads outside the block, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained 32x32 workload, three candidate lanes
[[goal]]
figure = "bench_cycles_per_block"
max = 1600

# a 4x4 block on an idle pipeline, last residual sample to decision
[[goal]]
figure = "bench_latency_4x4"
max = 80

# 64x64 areas of mixed block sizes in z-order: 4Kp60 per core at 1.0 GHz
[[goal]]
figure = "bench_cycles_per_ctu"
max = 8230

# outline fixed at RTL freeze: 250.2 x 167.9 um die for 52% utilization of the frozen netlist's cell area
[[goal]]
figure = "die_area_um2"
max = 42025
