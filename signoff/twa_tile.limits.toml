# Transposable MXFP8 weight array, tile level: limits from the specification
kind = "block"
kit = "asap7"

# planned 36,000 cells a tile, doubled as a ceiling
cells = 72000

[limits]
# 2% static drop a rail, shared out: 0.6% in the tile, 1.4% in the top
ir_drop_pct = 0.6

[routing]
# tiles route signals on M1 to M6
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.2
macro_mw.fakeram7_256x32 = 0.7

# core clock, 1.35 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at 62% utilization, fixed at RTL freeze: 151.2 x 146.88 um
[[goal]]
figure = "die_area_um2"
max = 22400
