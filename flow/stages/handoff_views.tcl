# Hand-off views of a level

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
set spef [file join $out_dir $design.spef]
file mkdir $out_dir
set record [open [file join $out_dir record_views_$corner.tsv] w]

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output.
read_views $corner
read_db [stage_path final.odb]
set ::clock_tree_built 1

# Extract the routed wires once, in the slow session
# The hand-off names one SPEF, so rules with more than one model must stop
# here rather than pass one model off as every corner.
if {$corner eq "SS"} {
  set rules [open $rcx_rules]
  set models [regexp -all -line {^DensityModel\s+\d+} [read $rules]]
  close $rules
  if {$models != 1} {
    puts "handoff: $rcx_rules holds $models models, expected 1"
    exit 1
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  puts $record [join [list $spef $design "SS TT FF (rules model 0)" \
    "extract_parasitics -ext_model_file [file tail $rcx_rules]; write_spef"] \t]
  puts "handoff: $spef"
}

# Time the SPEF that is handed off
read_spef $spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set liberty [file join $out_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
puts $record [join [list $liberty $design $corner \
  "write_timing_model -library_name ${design}_$corner -cell_name $design"] \t]
puts [format "handoff: %s, worst setup %.1f, hold %.1f" $liberty [worst_slack -max] [worst_slack -min]]

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  set lef [file join $out_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  puts $record [join [list $lef $design all "write_abstract_lef -bloat_occupied_layers"] \t]
  puts "handoff: $lef"
}
close $record
