# Clock tree stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) lib clock.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_corner_views $timing_corners
read_db [stage_path place.odb]
read_timing $::env(SDC)
source [file join $::env(FLOW_DIR) $::env(LEVEL) clock.tcl]
estimate_parasitics -placement

# Move the clock gates to their registers
if {$gates_at_registers} {
  place_gates_at_sinks
  detailed_placement
}

# Build the tree without the SRAMs
set detached [detach_clock_pins $tree_detached_masters]
set tree_options [list -max_skew $tree_max_skew -apply_ndr none -buf_list $tree_buffers]
if {[info exists tree_max_sink_slew]} {
  lappend tree_options -max_sink_slew $tree_max_sink_slew
}
if {[info exists tree_cluster_size]} {
  lappend tree_options -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter
}
clock_tree_synthesis {*}$tree_options
attach_to_register_tree $detached $macro_clock_buffer
if {[info exists leaves_at_sinks] && $leaves_at_sinks} {
  place_leaves_at_sinks
}
if {[info exists gates_beside_roots] && $gates_beside_roots} {
  place_gates_beside_roots
}
detailed_placement

# Read the constraints again against the tree
# The port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_timing $::env(SDC)
source [file join $::env(FLOW_DIR) $::env(LEVEL) clock.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
time_ports $::env(SDC)
if {$gate_balance_rounds > 0} {
  balance_clock_gates SS $gate_tolerance $gate_balance_rounds $macro_clock_buffer [block_insertions SS]
  time_ports $::env(SDC)
}
report_clock_tree tree $timing_corners
report_slack tree $timing_corners

# Repair slew and load again on the moved cells and the scan enable
# In route-4 nine scan-enable pins of the top saw 0.49 ns of slew at sign-off
# after the tree and hold repair had moved their registers.
repair_limits $max_utilization
detailed_placement
estimate_parasitics -placement

# Repair hold, setup and hold again, at both corners
# Setup repair is taken back where it costs hold slack, so hold is mended
# first: at the top that took the worst setup slack on global routes from
# -245 to -114 ps.
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin [dict get $setup_margins cts] -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
if {[info exists register_wire_limit]} {
  buffer_long_register_outputs cts $port_buffer $register_wire_limit
}
detailed_placement
estimate_parasitics -placement
check_placement -verbose
report_clock_tree cts $timing_corners
report_setup cts
report_slack cts $timing_corners
report_control_slews cts $control_ports $control_slew_aim

write_db [stage_path cts.odb]
finish_stage cts
