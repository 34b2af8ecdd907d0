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
