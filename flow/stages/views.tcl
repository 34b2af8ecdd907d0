# Block views stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
read_views $corner
read_db [stage_path final.odb]
set ::clock_tree_built 1
read_timing $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules

set views [file join $::env(BUILD_DIR) views]
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $views ${design}_$corner.lib]
puts [format "views: %s_%s.lib, mean register latency %.1f" $design $corner [mean_clock_arrival clk]]

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  puts "views: $design.lef"
}
finish_stage views_$corner
