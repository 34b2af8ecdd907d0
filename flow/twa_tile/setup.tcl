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
# Reset and scan-enable nets whose slew each stage reports, with the aim
# that leaves a fifth of the cells' 320 ps limit to the routes
set control_ports {scan_en rst rst_wr}
set control_slew_aim 256

# Placement
set place_density 0.55
set derate_early 0.95
set derate_late 1.05

# Repair after placement
set port_buffer BUFx4_ASAP7_75t_R
set setup_margins {place 60 cts 35 grt 15}
set max_utilization 85

# Scan chains by clock, flip-flops ordered in bands of eight rows
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_band 2.16
set scan_pin_layer ""

# Corners loaded for repair and slack reports
set timing_corners {SS FF}

# Clock tree and repair after it
set tree_detached_masters {fakeram_256x128 fakeram7_256x32}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set tree_max_skew 25
# Low-threshold buffers took the tree from 322 to 224 ps of latency at SS,
# which the top's whole tree waits for. Its gates sit among their registers.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gates_at_registers 0
set gate_balance_rounds 0
set gate_tolerance 10
set hold_margin 10

# Routing
set route_bottom_layer M2
set route_top_layer M6

# Routed repair
# Sign-off times one corner a session, and reads hold up to 8 ps worse and
# setup up to 10 ps better than the flow's two-corner session.
set eco_rounds 3
set eco_setup_margin 5
set eco_hold_margin 15
