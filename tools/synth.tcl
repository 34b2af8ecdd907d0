# Synthesis of one level

array set option {blackbox {} threads 1 sdc_dir {}}
array set option $argv
foreach key {top files sdc tech out} {
  if {![info exists option($key)]} {
    error "synth.tcl: missing '$key'"
  }
}
puts "synth: $option(top) from $option(files), constraints $option(sdc)"
source [file join $option(tech) tech.tcl]
file mkdir [file join $option(out) reports]
set_thread_count $option(threads)

# Read libraries, standard cells first for the time unit
read_liberty {*}$cell_libs_SS
read_liberty {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs

# Restrict to the approved cells
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Keep registers as written for the RTL check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by module, optimising across borders
set_keep_hierarchy -all -across

# Read sources
set sources {}
set channel [open $option(files)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $channel
if {$option(blackbox) ne ""} {
  read_rtl -top $option(top) -blackbox $option(blackbox) {*}$sources
} else {
  read_rtl -top $option(top) {*}$sources
}
link_design

# Hold instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Let the constraints source the sign-off SDC library
if {$option(sdc_dir) ne ""} {
  read_sdc -read_dir $option(sdc_dir) $option(sdc)
} else {
  read_sdc $option(sdc)
}

synthesize -stages [file join $option(out) stages]

# Write netlist and reports
write_netlist -flat -paths [file join $option(out) synth.v]
write_register_record -flat [file join $option(out) registers.tsv]
report_results > [file join $option(out) reports synth_results.txt]
report_cell_usage > [file join $option(out) reports synth_cells.txt]
report_checks -path_count 20 > [file join $option(out) reports synth_paths.txt]
report_worst_slack > [file join $option(out) reports synth_slack.txt]
report_tns >> [file join $option(out) reports synth_slack.txt]

# Count cells under each top-level unit
# A unit is the path down to the first kept instance (u_*), so generate
# blocks stay with the unit they hold.
set counts [dict create]
set channel [open [file join $option(out) synth.v]]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  set unit "(own logic)"
  set path {}
  foreach part [lrange [split [string trimleft $name \\] .] 0 end-1] {
    lappend path $part
    if {[string match u_* $part]} {
      set unit [join $path .]
      break
    }
  }
  if {$path eq {} && ![string match *_ASAP7_* $cell]} {
    set unit $name
  }
  dict incr counts $unit
}
close $channel
set channel [open [file join $option(out) reports synth_units.txt] w]
set total 0
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "%-40s %8d" $unit $count]
  incr total $count
}
puts $channel [format "%-40s %8d" total $total]
close $channel
report_results
