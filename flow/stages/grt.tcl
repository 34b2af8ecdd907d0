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

# Route on the gcell grid, leaving the detailed router its share of tracks
# Without -allow_congestion the stage stops on overflow, before detailed routing.
if {[info exists route_layer_adjustment]} {
  set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_layer_adjustment
}
global_route -congestion_report_file [report_path congestion.rpt] -verbose
estimate_parasitics -global_routing
time_ports $::env(SDC)
report_slack global_route $timing_corners

# Repair hold, setup and hold again on the routes, and route the changes
global_route -start_incremental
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
