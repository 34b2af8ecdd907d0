# Scan stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) lib scan.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_views SS
read_db [stage_path floorplan.odb]

swap_scan_flops $scan_enable_port
global_connect
write_db [stage_path scan.odb]
finish_stage scan
