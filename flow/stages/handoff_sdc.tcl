# Hand-off constraints of a level

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(HANDOFF_DIR)
set sdc [file join $out_dir $design.$mode.$corner.sdc]
set work [file join $out_dir work]
file mkdir $work

# Load one corner, as sign-off does
# The constraints count port budgets from the register nearest the mean clock
# arrival of the loaded corners, so each corner gets a file of its own. With
# several corners loaded, write_sdc also left out the SRAMs' derates.
read_views $corner
read_db [stage_path final.odb]
set ::clock_tree_built 1
read_spef [file join $out_dir $design.spef]

# Read the constraints on the extracted wires and write them resolved
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $sdc
puts "handoff: $sdc"

set record [open [file join $out_dir record_sdc_${mode}_$corner.tsv] w]
puts $record [join [list $sdc $design $corner \
  "write_sdc -digits 6, after read_sdc [file tail $::env(SDC)] on $design.spef"] \t]
close $record

# Write the port times for the read-back
# Supply ports are left out, because the netlist has none.
set ports [open [file join $work $mode.$corner.written.tsv] w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output bidirect}} {
    continue
  }
  if {$direction eq "input"} {
    with_output_to_variable text [list report_arrival -digits 3 $port]
  } else {
    with_output_to_variable text [list report_required -digits 3 $port]
  }
  puts $ports [join [list [get_full_name $port] [string trim [regsub -all {\s+} $text " "]]] \t]
}
close $ports
puts [format "handoff: %s %s worst setup %.1f, hold %.1f" $mode $corner [worst_slack -max] [worst_slack -min]]
