# Tile settings

set design twa_tile
set block_lefs {}
set block_libs {SS {} TT {} FF {}}

# Floorplan
# The first synthesis gave 5,370 um2 of cells. Scan flip-flops make that
# 5,900, and 15% for the tree, hold buffers and repair 6,780. With 6,320 um2
# of macros and 90 of taps, a core of 21,570 um2 is 62% full when routed.
set die_width 151.2
set die_height 146.88
set core_margin 1.08
set macro_halo 2.0

# Rows in a channel narrower than 14 um get no tap
set scale_channel 18.0
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6
set scan_enable_port scan_en

# Placement
set place_density 0.55
set derate_early 0.95
set derate_late 1.05

# Repair after placement
set setup_margin 0
set max_utilization 85
