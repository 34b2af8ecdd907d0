# Top settings

set design twa_top
set tile_views $::env(BLOCK_VIEWS)
set block_lefs [list [file join $tile_views twa_tile.lef]]
set block_libs {}
foreach corner {SS TT FF} {
  dict set block_libs $corner [list [file join $tile_views twa_tile_$corner.lib]]
}

# Floorplan
# The die follows from the tile: four tiles and three channels between the
# bands, two tile rows around the spine.
set core_margin 2.16
set west_band 40.0
set east_band 40.0
set spine_height 70.0
set tile_channel 10.0
set edge_gap 3.0
set macro_halo 1.0
set west_pin_span 170.0
set control_pin_span 4.0
set pair_width 30.0
set control_width 80.0
set control_height 40.0
set signal_layers M2-M7
set clock_layers M4-M7
set scan_enable_port scan_en

# Placement
set place_density 0.60
set derate_early 0.95
set derate_late 1.05

# Repair after placement
set setup_margin 0
set max_utilization 85
