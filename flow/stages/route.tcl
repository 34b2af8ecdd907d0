# Detailed routing stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_corner_views $timing_corners
read_db [stage_path grt.odb]
set ::clock_tree_built 1
read_timing $::env(SDC)
source [file join $::env(FLOW_DIR) $::env(LEVEL) clock.tcl]
set_propagated_clock [all_clocks]

# Fill the rows ahead of routing
# Filler and decap cells carry M1 obstructions, which the router must see.
filler_placement $fill_masters
global_connect
check_placement -verbose

# Route on the tracks
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc [report_path route_drc.rpt]

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
time_ports $::env(SDC)
report_setup route
report_slack route $timing_corners

write_db [stage_path route.odb]
finish_stage route
