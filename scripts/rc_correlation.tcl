# Estimated against extracted path delay

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

set level $::env(LEVEL)
set database $::env(DATABASE)
set spef $::env(SPEF)
set rc_table $::env(RC_TABLE)
set record $::env(RECORD)
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 1000}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "global_routing"}]
set starts [expr {[info exists ::env(STARTS)] ? $::env(STARTS) : "all"}]
set mean_limit 5.0
set path_limit 10.0

proc fail {message} {
  puts "rc_correlation: FAIL $message"
  exit 1
}

foreach path [list $database $spef $rc_table $::env(SDC)] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Pull start, end, start arrival and data arrival out of a JSON report
# Times are in seconds.
proc json_paths {text} {
  set paths {}
  set starts [regexp -all -indices -inline {"type": "[a-z_]+"} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set index 0} {$index + 1 < [llength $starts]} {incr index} {
    set first [lindex $starts $index 0]
    set last [expr {[lindex $starts [expr {$index + 1}] 0] - 1}]
    set check [string range $text $first $last]
    if {![regexp {"startpoint": "([^"]*)"} $check -> start]
        || ![regexp {"endpoint": "([^"]*)"} $check -> end]
        || ![regexp {"data_arrival_time": ([-0-9.e+]+)} $check -> arrival]} {
      fail "report path not understood: [string range $check 0 200]"
    }
    # The path starts at its first pin: a register's clock pin, or an input
    # port after its external delay, which no wire changes.
    if {![regexp {"source_path": \[\s*\{[^\}]*?"arrival": ([-0-9.e+]+)} $check -> launch]} {
      fail "report path without a start: [string range $check 0 200]"
    }
    lappend paths [list $start $end $launch $arrival]
  }
  return $paths
}

# List the drivers without parasitics whose nets have loads
# A driver with nothing on its net has no wire to extract.
proc loaded_unannotated {} {
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "annotation report not understood: [string range $text 0 200]"
  }
  set listed [regexp -all -inline -line {^ (\S+)$} $text]
  if {[llength $listed] != 2 * ($unannotated + $partial)} {
    fail "annotation report lists [expr {[llength $listed] / 2}] of [expr {$unannotated + $partial}] drivers"
  }
  set loaded {}
  foreach {-> name} $listed {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "unannotated driver $name not found"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] > 0} {
      lappend loaded $name
    }
  }
  return $loaded
}

# Name a path's start for -from
# A register's path starts at its clock pin, so its instance is named.
proc start_object {pin} {
  if {[$pin is_top_level_port]} {
    return $pin
  }
  return [$pin instance]
}

proc report_json {args} {
  sta::with_output_to_variable text {report_checks -path_delay max -format json -digits 6 {*}$args}
  return $text
}

# Load the routed level at SS
read_views SS
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Estimate with the table under test
# The flow repairs on estimates from the global routes before detailed routing.
source $rc_table
source [file join $::env(FLOW_DIR) $level clock.tcl]
estimate_parasitics -$estimate
set estimated_slack [worst_slack -max]
puts [format "rc_correlation: estimated worst slack %.1f ps" $estimated_slack]

# Time the extracted wires and take the worst paths, one an endpoint
read_spef $spef
set unannotated [loaded_unannotated]
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers with loads lack parasitics, e.g. [lrange $unannotated 0 4]"
}
set extracted_slack [worst_slack -max]
puts [format "rc_correlation: extracted worst slack %.1f ps" $extracted_slack]
set from [expr {$starts eq "registers" ? [list -from [all_registers]] : {}}]
set ends [find_timing_paths {*}$from -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack]
set ends [lmap pair [lrange [lsort -real -index 0 [lmap path_end $ends {list [$path_end slack] $path_end}]] \
  0 [expr {$path_count - 1}]] {lindex $pair 1}]
if {[llength $ends] < $path_count} {
  fail "only [llength $ends] setup paths, $path_count wanted"
}
set extracted {}
foreach path_end $ends {
  set start [$path_end startpoint]
  set end [$path_end endpoint]
  set found [json_paths [report_json -from [start_object $start] -to $end]]
  if {[llength $found] != 1} {
    fail "no single extracted path from [get_full_name $start] to [get_full_name $end]"
  }
  lappend extracted [list $start $end {*}[lrange [lindex $found 0] 2 3]]
}
puts "rc_correlation: [llength $extracted] extracted paths"

# Estimate again and time the same start and end pairs
estimate_parasitics -$estimate
if {abs([worst_slack -max] - $estimated_slack) > 0.01} {
  fail "the second estimate differs from the first, so extracted values were left in"
}
set rows {}
set sum 0.0
set worst 0.0
foreach entry $extracted {
  lassign $entry start end launch arrival
  set found [json_paths [report_json -from [start_object $start] -to $end]]
  if {[llength $found] != 1} {
    fail "no single estimated path from [get_full_name $start] to [get_full_name $end]"
  }
  lassign [lindex $found 0] -> -> estimated_launch estimated_arrival
  set delay [expr {($arrival - $launch) * 1e12}]
  set estimated_delay [expr {($estimated_arrival - $estimated_launch) * 1e12}]
  if {$delay <= 0} {
    fail "path to [get_full_name $end] has no positive delay"
  }
  set error [expr {100.0 * ($estimated_delay - $delay) / $delay}]
  set sum [expr {$sum + abs($error)}]
  set worst [expr {max($worst, abs($error))}]
  lappend rows [list [get_full_name $start] [get_full_name $end] $delay $estimated_delay $error [expr {abs($error)}] \
    [$start is_top_level_port]]
}
set mean [expr {$sum / [llength $rows]}]
set bias [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 4}]] / [llength $rows]}]

# Rate the paths launched by registers apart
set register_errors {}
foreach row $rows {
  if {![lindex $row 6]} {
    lappend register_errors [lindex $row 5]
  }
}
set register_count [llength $register_errors]
if {$register_count > 0} {
  set register_mean [expr {[tcl::mathop::+ {*}$register_errors] / $register_count}]
  set register_worst [tcl::mathfunc::max {*}$register_errors]
}
set verdict [expr {$mean <= $mean_limit && $worst <= $path_limit ? "pass" : "FAIL"}]

# Write the record
file mkdir [file dirname $record]
set channel [open $record w]
puts $channel "RC correlation of $level at SS"
puts $channel ""
puts $channel "database    $database"
puts $channel "extracted   $spef"
puts $channel "table       $rc_table"
puts $channel "estimate    $estimate"
puts $channel "paths       [llength $rows] worst setup paths of the extracted level, one an endpoint"
puts $channel "starts      $starts"
puts $channel "delay       data arrival less arrival at the start pin"
puts $channel ""
puts $channel [format "worst slack estimated   %8.1f ps" $estimated_slack]
puts $channel [format "worst slack extracted   %8.1f ps" $extracted_slack]
puts $channel [format "mean absolute error     %8.2f %%  (limit %.0f)" $mean $mean_limit]
puts $channel [format "worst absolute error    %8.2f %%  (limit %.0f)" $worst $path_limit]
puts $channel [format "mean signed error       %8.2f %%" $bias]
puts $channel "verdict                 $verdict"
puts $channel ""
puts $channel "paths from input ports  [expr {[llength $rows] - $register_count}]"
if {$register_count > 0} {
  puts $channel [format "register paths          %d, mean absolute error %.2f %%, worst %.2f %%" \
    $register_count $register_mean $register_worst]
}
puts $channel ""
puts $channel "Largest errors"
puts $channel [format "%10s %10s %8s  %s" extracted estimated error "startpoint -> endpoint"]
foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 19] {
  lassign $row start end delay estimated_delay error
  puts $channel [format "%10.1f %10.1f %7.2f%%  %s -> %s" $delay $estimated_delay $error $start $end]
}
close $channel

puts [format "rc_correlation: %s %s, mean error %.2f%%, worst %.2f%% over %d paths (%s)" \
  $level $verdict $mean $worst [llength $rows] $record]
if {$verdict ne "pass"} {
  exit 1
}
