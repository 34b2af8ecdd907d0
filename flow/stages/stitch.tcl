# Scan stitching stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) lib scan.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_views SS
read_db [stage_path scan.odb]
read_timing $::env(SDC)
source [file join $::env(FLOW_DIR) $::env(LEVEL) clock.tcl]
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the chains by location
stitch_scan_chains $scan_chains $scan_band $scan_pin_layer [report_path scan_chains.txt]
estimate_parasitics -placement
report_setup global_place

write_db [stage_path stitch.odb]
finish_stage stitch
