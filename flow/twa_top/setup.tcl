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
# The spine's west end carries the densest wiring. At 70 um, 6.9% of the die
# was over what detailed routing can fill after global routing; at 90, 2.6%.
set spine_height 90.0
# A tile pitch of 162 um, 15 M7 strap pitches, keeps the grid's straps over
# every tile's middle.
set tile_channel 10.8
set edge_gap 3.0
set macro_halo 1.0
set west_pin_span 170.0
set control_pin_span 4.0
set pair_width 30.0
set stage_width 30.0
set control_width 80.0
set control_height 40.0
set signal_layers M2-M7
set clock_layers M4-M7
set scan_enable_port scan_en
# Reset and scan-enable nets whose slew each stage reports, with the aim
# that leaves a fifth of the cells' 320 ps limit to the routes
set control_ports {scan_en rst_n presetn}
set control_slew_aim 256

# Power grid above M6
# M8 and M9 carry no signals. The M8 offset balances the distance from the
# straps to the M6 pin lines of the north tiles and to those of the mirrored
# south tiles, which fall elsewhere on the 5.4 um pitch.
set m7_pitch 10.8
set m8_pitch 5.4
set m8_offset 3.18
set m9_pitch 10.8

# Placement
set place_density 0.60
set derate_early 0.95
set derate_late 1.05

# Repair after placement
set port_buffer BUFx4_ASAP7_75t_R
# Registers whose output wire spans more than this get a buffer beside them
# Scan flip-flops are never resized, and an SDFHx2 output reaches the 320 ps
# slew limit at about 37 fF, some 185 um of routed wire. West band inputs
# reach the spine by routes up to 2.3 times their span, so 17 of their loads
# 100 um away ended at up to 0.44 ns of slew in route-13, where no repair
# before routing saw a limit and the routed repair could not route its
# buffers. 70 um of span keeps such a wire under 160 um when routed.
set register_wire_limit 70
set reset_ports {rst_n presetn}
set setup_margins {place 60 cts 35 grt 15}
# The die has over four times the cells' area free, so repair may spend area
# for slack at a higher price than the default.
set repair_area_per_period 20
set max_utilization 85

# Scan chains by clock, flip-flops ordered in bands of eight rows
# The pins of the top's own chains move under the chains' ends once these are
# known: placed before, they stood up to 700 um away.
set scan_chains {clk {64 65 66 67 68 69 70 71 72 73 74} pclk {75}}
set scan_band 2.16
set scan_pin_layer M5

# Corners loaded for repair and slack reports
set timing_corners {SS FF}

# Clock tree and repair after it
set tree_detached_masters {}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Placement leaves clock gates up to 60 um from their registers, beside their
# enable logic. The tree builder counts a gate as one register, so the gated
# registers came up to 90 ps after the others: each gate whose registers are
# later than the mean by more than the tolerance is tapped higher in the tree.
set gates_at_registers 1
set gate_balance_rounds 2
set gate_tolerance 10
# The tree builder keeps about 90 ps of its skew limit back for legalizing and
# routing. Under 25 ps it had no room left and built a tree of 390 to 850 ps;
# at 60 ps the tree took 310 to 730 ps, with 20 ps less skew.
set tree_max_skew 60
set tree_max_sink_slew 50
# Leaves of up to 60 registers with 75 um of wire on the lower layers read
# 71 ps of slew at TT in sign-off, whose limit is 60 ps: leaves are kept
# smaller and placed among their registers.
set tree_cluster_size 24
set tree_cluster_diameter 12
set leaves_at_sinks 1
# Each gate then stands beside its first buffer, so that its weak output
# drives no long wire (route-12: 57.8 ps of port skew behind one gate).
set gates_beside_roots 1
# Sign-off read the west band's input hold 6.6 ps worse than the flow, and the
# routed repair could not route the buffers that a 10 ps margin left to it.
set hold_margin 20

# Routing
# The scan enable's tree and the other limits are repaired again on the global
# routes: on route-16 the enable's slew grew from 132 ps after the tree to
# 286 ps on global routes and 324 ps in sign-off, over the 320 ps limit.
set route_limit_repair 1
# Clock nets of 40 um or more keep to the clock layers on both routers. They
# get no wider spacing: estimates on global routes price every wire at the
# normal spacing, so with double spacing the west band's write registers read
# 39 ps after the mean on global routes and 19 ps extracted, and the hold
# buffers bought for the difference left -12.7 ps of setup after extraction.
set long_clock_layers M4-M7
set long_clock_length 40
# A second round of repair on the global routes times the first round's new
# cells on their own routes, and a last pass takes out the hold buffers that
# their routes made needless.
set route_repair_rounds 2
# Hold is repaired to 10 ps on global routes, as after routing: with 20 ps the
# write inputs, whose registers stand 33 ps after the mean, ended at -3.4 ps
# of setup there, and at +4.8 ps with 10 ps.
set route_hold_margin 10
# The spine is crowded where it meets the tiles' pins: global routes that
# filled every track left over 20,000 violations to the detailed router.
set route_layer_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M7

# Routed repair
# Sign-off times one corner a session, and reads hold up to 8 ps worse and
# setup up to 10 ps better than the flow's two-corner session. A 15 ps hold
# aim once left 2,064 hold buffers to the routed repair, whose routes pushed
# a west operand clock net 23.7 ps late and took the worst hold from 11.0 to
# 3.7 ps, so the aim stays at 10 ps.
set eco_rounds 3
set eco_setup_margin 5
set eco_hold_margin 10
# The inner clock buffers below west band gates whose registers stand more
# than 25 ps after the mean get a stronger cell before the routed repair: on
# route-18 that took the latest port register from 41.6 to 35.7 ps after the
# mean (37 ps allowed in sign-off). Larger cells, or the leaves too, loaded
# the buffers above them and gained nothing.
set late_branch_gates {u_west.*}
set late_branch_limit 25
set late_branch_buffer BUFx12f_ASAP7_75t_L
