# Placement stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_views SS
read_db [stage_path scan.odb]
read_timing $::env(SDC)
source [file join $::env(FLOW_DIR) $::env(LEVEL) clock.tcl]
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late

# Place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_setup global_place

# Repair and legalize
source [file join $::env(FLOW_DIR) $::env(LEVEL) eco.tcl]
estimate_parasitics -placement
check_placement -verbose
report_setup place

write_db [stage_path place.odb]
write_def [stage_path place.def]
write_verilog [stage_path place.v]
finish_stage place
