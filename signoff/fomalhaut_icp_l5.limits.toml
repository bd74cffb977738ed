# fomalhaut_icp_l5 sign-off limits: the five-lane derivative of fomalhaut_icp.
# The same function, memories, clocks, modes, port budgets, pin edges and
# layers as the four-lane part, at the specification's 1.41 GHz, with
# LANES = 5 for a sustained rate of 5/48 queries a cycle. Its outline follows
# from its own synthesis at the specification's 3:2 and 62 %.

kind = "block"
kit = "asap7"

# The planned size is about 99,500 placed cells: the four-lane part's 89,500
# and a fifth lane with its context slice and its share of the crossbar,
# about 10,000. The size check allows 1.5 times this figure, which puts the
# ceiling at twice the planned size, because synthesis settings alone move
# the count by half.
cells = 133000

[limits]
ir_drop_pct = 2

# Signals on M1 to M7, supply straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power.macro_mw]
fakeram_256x128 = 1.2
fakeram7_256x32 = 0.4

# Clocks
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# Point stream from the lidar preprocessor
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Map load from the SoC DMA
[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# Sums to the CPU
[[timing.port]]
name = ["sum_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift, where the tester drives every pin at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained rate of at least LANES/48 queries a cycle on the workload run,
# 5/48 at five lanes
[[goal]]
figure = "bench_lane_cycles_per_query"
max = 48.0

# Outline at the specification's 62 % starting utilization and 3:2, from the
# derivative's own first synthesis. Its cells, flops counted at their scan
# size, and the 18 macros take about 36,950 um2, so the core is about
# 59,590 um2, and the die adds the part's margins on each side. The range
# spans 62 % to 63 %.
[[goal]]
figure = "die_area_um2"
min = 60800.0
max = 61800.0
