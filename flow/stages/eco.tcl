# Routed repair stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_corner_views $timing_corners
read_db [stage_path route.odb]
set ::clock_tree_built 1
read_timing $::env(SDC)
source [file join $::env(FLOW_DIR) $::env(LEVEL) clock.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
time_ports $::env(SDC)
report_slack eco_start $timing_corners

# Repair on the extracted wires, route the changes and fill again
# Fillers leave no room for new buffers, so they come out first. Signals are
# routed from M2 up, so the fillers' M1 shapes meet no new wire.
remove_fillers

# Upsize the clock branches of late port registers
# Routed round the west band's hold buffers, the branches of its gates came
# up to 40 ps after the mean in sign-off, which holds port registers within
# 37 ps of it. The changed cells are legalized and routed at once.
if {[info exists late_branch_limit]} {
  source [file join $::env(FLOW_DIR) lib clock.tcl]
  global_route -start_incremental
  set upsized [upsize_late_branches $late_branch_gates $late_branch_limit $late_branch_buffer SS]
  puts "eco: $upsized clock buffers upsized"
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc [report_path eco_drc.rpt]
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  time_ports $::env(SDC)
  report_slack eco_upsized $timing_corners
}

source $::env(ROUTED_REPAIR)
filler_placement $fill_masters
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $rcx_rules
time_ports $::env(SDC)
report_setup eco
report_slack eco $timing_corners

write_db [stage_path eco.odb]
finish_stage eco
