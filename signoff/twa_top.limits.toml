# Transposable MXFP8 weight array, top level: limits from the specification
kind = "block"
kit = "asap7"

# planned 35,000 cells in the top, doubled as a ceiling; tiles are hardened blocks
cells = 70000

[limits]
# 2% static drop a rail, shared out: 1.4% in the top, 0.6% in the tile
ir_drop_pct = 1.4

[routing]
# the top routes signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.35 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.025]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# operand bus, west edge
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# write port, west edge; its update engine sits farther away
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# results, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.330]

# APB, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one block dot product a lane a cycle, sustained in the workload run
[[goal]]
figure = "bench_dots_per_lane_cycle"
min = 1.0

# west input register to east output register, both products
[[goal]]
figure = "bench_latency_forward_cycles"
max = 24

[[goal]]
figure = "bench_latency_transposed_cycles"
max = 24

# outline fixed at RTL freeze: four tiles by two about the spine, 10.8 um channels, 721.5 x 394.2 um
[[goal]]
figure = "die_area_um2"
max = 287000
