# Moraine-RAST sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# Planned size ceiling
cells = 100000

# Slow corner with OCV, hold also at the fast corner
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimate
[power]
macro_mw.fakeregfile_128x64 = 2.5

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

# Scan shift and capture clock
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

# West edge, tiler input and L2 write port
[[timing.port]]
name = ["tiler_*", "l2_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East edge shader links, north and south chain
[[timing.port]]
name = ["quad_*", "color_*", "chain_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock, reset and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in the test modes, half the scan period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Fully covered 4x tile through depth test
[[goal]]
figure = "bench_depth_tile_cycles"
max = 128

# Outline frozen at the release 1.1 RTL freeze from 56% utilization, height 1.5 times width
[[goal]]
figure = "die_area_um2"
max = 16975.1
