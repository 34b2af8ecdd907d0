# Global routing stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_corner_views $timing_corners
read_db [stage_path cts.odb]
set ::clock_tree_built 1
read_timing $::env(SDC)
source [file join $::env(FLOW_DIR) $::env(LEVEL) clock.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep long clock nets on the clock layers
# Clock nets that reach registers or clock gates take the signal layers. On
# the top a 150 um net to a write gate went on M2 and M3 on global routes, and
# the registers behind the gate came 75 ps later than after the tree.
if {[info exists long_clock_layers]} {
  set long_clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet* [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$length >= $long_clock_length} {
      lappend long_clock_nets [get_nets [$net getName]]
    }
  }
  source $::env(NET_LAYERS)
  keep_net_layers $long_clock_layers $long_clock_nets
  puts "grt: [llength $long_clock_nets] clock nets of $long_clock_length um or more kept on $long_clock_layers"
}

# Repair hold to the stage's own margin where one is set
if {![info exists route_hold_margin]} {
  set route_hold_margin $hold_margin
}

# Route on the gcell grid, leaving the detailed router its share of tracks
# Without -allow_congestion the stage stops on overflow, before detailed routing.
if {[info exists route_layer_adjustment]} {
  set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_layer_adjustment
}
global_route -congestion_report_file [report_path congestion.rpt] -verbose
estimate_parasitics -global_routing
time_ports $::env(SDC)
report_slack global_route $timing_corners

# Repair limits, hold, setup and hold again on the routes, and route the changes
global_route -start_incremental
if {[info exists route_limit_repair] && $route_limit_repair} {
  repair_limits $max_utilization
}
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin [dict get $setup_margins grt] -max_utilization $max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
if {[info exists register_wire_limit]} {
  buffer_long_register_outputs grt $port_buffer $register_wire_limit
}
detailed_placement
global_route -end_incremental -congestion_report_file [report_path congestion_repair.rpt]
estimate_parasitics -global_routing
time_ports $::env(SDC)

# Repair once more on the routes of the new cells
# The repair times the wires of the cells it adds from their placement, until
# these are routed. On the top, hold buffers on the west band's inputs lost up
# to 58 ps of setup slack at SS once their detoured routes were estimated.
if {[info exists route_repair_rounds] && $route_repair_rounds > 1} {
  report_setup grt_first
  global_route -start_incremental

  # Take out buffers that late paths no longer need for hold
  # The full setup repair left input paths with up to 47 ps of hold slack
  # beyond the margin at FF and below the setup margin at SS.
  repair_timing -setup -sequence unbuffer -setup_margin [dict get $setup_margins grt] \
    -max_utilization $max_utilization
  repair_timing -setup -setup_margin [dict get $setup_margins grt] -max_utilization $max_utilization
  repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_path congestion_repair2.rpt]
  estimate_parasitics -global_routing
  time_ports $::env(SDC)

  # Take out the hold buffers that their own routes made needless
  global_route -start_incremental
  repair_timing -setup -sequence unbuffer -setup_margin [dict get $setup_margins grt] \
    -max_utilization $max_utilization
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_path congestion_repair3.rpt]
  estimate_parasitics -global_routing
  time_ports $::env(SDC)
}
check_placement -verbose
report_setup grt
report_slack grt $timing_corners
report_control_slews grt $control_ports $control_slew_aim

write_db [stage_path grt.odb]
finish_stage grt
