# Read-back of the hand-off constraints

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(HANDOFF_DIR)
set sdc [file join $out_dir $design.$mode.$corner.sdc]
set work [file join $out_dir work]

# Check that the constraints stand alone
# Only SDC commands may appear, with object queries in brackets. Names are
# braced, so whatever is left outside braces must be plain words.
set sdc_commands {
  current_design set_units create_clock create_generated_clock group_path set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_false_path set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_max_delay set_max_time_borrow
  set_min_delay set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group
}
set sdc_queries {
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  all_inputs all_outputs all_clocks all_registers list
}
set file [open $sdc]
set text [read $file]
close $file
set faults {}
if {[string first /opt/signoff $text] >= 0} {
  lappend faults "names the sign-off installation"
}
set bare [regsub -all {\{[^{}]*\}} [regsub -all {\\\n} $text " "] {{}}]
set count 0
foreach line [split $bare \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  incr count
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command ni $sdc_commands} {
    lappend faults "runs $command"
  }
  foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $line] {
    if {$query ni $sdc_queries} {
      lappend faults "calls $query"
    }
  }
  if {[string first \$ $line] >= 0} {
    lappend faults "reads a variable: $line"
  }
}
if {[llength $faults] > 0} {
  foreach fault [lsort -unique $faults] {
    puts "handoff: $sdc $fault"
  }
  exit 1
}
puts "handoff: $sdc holds $count SDC commands and nothing else"

# Time the handed-off netlist, parasitics and constraints
read_views $corner
read_verilog [file join $out_dir $design.v]
link_design $design
read_spef [file join $out_dir $design.spef]
read_sdc $sdc

# Compare the port times with those of the writing session
set written {}
set file [open [file join $work $mode.$corner.written.tsv]]
foreach line [split [string trimright [read $file] \n] \n] {
  lassign [split $line \t] port times
  dict set written $port $times
}
close $file
set differ 0
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output bidirect}} {
    continue
  }
  incr count
  set name [get_full_name $port]
  if {$direction eq "input"} {
    with_output_to_variable text [list report_arrival -digits 3 $port]
  } else {
    with_output_to_variable text [list report_required -digits 3 $port]
  }
  set times [string trim [regsub -all {\s+} $text " "]]
  if {![dict exists $written $name]} {
    puts "handoff: $name was not written"
    incr differ
  } elseif {[dict get $written $name] ne $times} {
    if {$differ < 10} {
      puts "handoff: $name read back as $times, written as [dict get $written $name]"
    }
    incr differ
  }
  dict unset written $name
}
incr differ [dict size $written]
if {$differ > 0} {
  puts "handoff: $mode $corner: $differ ports differ from the writing session"
  exit 1
}
puts "handoff: $mode $corner: the times of all $count ports read back unchanged"

# Write the worst slack read back
set file [open [file join $work $mode.$corner.slack.tsv] w]
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts $file [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $design $mode $corner $check $worst $tns]
  puts [format "handoff: %s %s %s worst slack %.1f, tns %.1f" $mode $corner $check $worst $tns]
}
close $file
