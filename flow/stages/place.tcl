# Placement stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_corner_views $timing_corners
read_db [stage_path stitch.odb]
read_timing $::env(SDC)
source [file join $::env(FLOW_DIR) $::env(LEVEL) clock.tcl]
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
estimate_parasitics -placement

# Buffer inputs, repair and legalize
buffer_logic_inputs $port_buffer
source [file join $::env(FLOW_DIR) $::env(LEVEL) eco.tcl]
estimate_parasitics -placement
check_placement -verbose
report_setup place
report_slack place $timing_corners

write_db [stage_path place.odb]
write_def [stage_path place.def]
write_verilog [stage_path place.v]
finish_stage place
