# fomalhaut_icp_1g5 sign-off limits: the 1.5 GHz speed grade of fomalhaut_icp.
# Same function, bench, ports, budgets and outline as the 1.41 GHz part, so that
# the grade drops into the same place at the ECU's top level; only the core
# clock's period is shorter (666 ps, 1.5015 GHz).

kind = "block"
kit = "asap7"

# The planned size is about 85,000 placed cells. The size check allows
# 1.5 times this figure, which puts the ceiling at twice the planned size,
# because synthesis settings alone move the count by half.
cells = 113000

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
period_ns = 0.666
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

# Sustained rate of at least LANES/48 queries a cycle on the workload run
[[goal]]
figure = "bench_lane_cycles_per_query"
max = 48.0

# Outline of the 1.41 GHz part, kept for the grade. It was set at the
# specification's 62 % starting utilization and 3:2. The frozen
# netlist's cells, flops counted at their scan size, and the 18 macros take
# about 35,800 um2, so the core is about 57,740 um2 (294.3 x 196.2 um), and
# the die adds about 2 um a side for the pins. The range spans 62 % to 63 %.
[[goal]]
figure = "die_area_um2"
min = 58900.0
max = 59900.0
