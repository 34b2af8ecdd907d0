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

# Give long clock nets double spacing
# On route-14's top, routed clock nets of 40 um or more carried 1.05 to 1.21
# times the wire capacitance that the tree was balanced on, and 1.86 times on
# the write skid gate's root net.
if {[info exists clock_spacing_length]} {
  create_ndr -name clock_spacing -spacing [list $clock_spacing_layers *2]
  set spaced 0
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
    if {$length >= $clock_spacing_length} {
      assign_ndr -ndr clock_spacing -net [$net getName]
      incr spaced
    }
  }
  puts "grt: $spaced clock nets of $clock_spacing_length um or more given double spacing"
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
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin [dict get $setup_margins grt] -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
if {[info exists register_wire_limit]} {
  buffer_long_register_outputs grt $port_buffer $register_wire_limit
}
detailed_placement
global_route -end_incremental -congestion_report_file [report_path congestion_repair.rpt]
estimate_parasitics -global_routing
time_ports $::env(SDC)
check_placement -verbose
report_setup grt
report_slack grt $timing_corners
report_control_slews grt $control_ports $control_slew_aim

write_db [stage_path grt.odb]
finish_stage grt
