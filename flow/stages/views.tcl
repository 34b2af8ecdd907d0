# Block views stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
read_views $corner
read_db [stage_path place.odb]
read_timing $::env(SDC)
source [file join $::env(FLOW_DIR) $::env(LEVEL) clock.tcl]
estimate_parasitics -placement

set views [file join $::env(BUILD_DIR) views]
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $views ${design}_$corner.lib]
puts "views: ${design}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  puts "views: $design.lef"
}
finish_stage views_$corner
