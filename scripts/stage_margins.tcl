# Setup margins by stage

# Usage: tclsh scripts/stage_margins.tcl REPORTS_DIR LEVEL
# Reads the SS setup slack that each layout stage wrote, and holds it to the
# margins of the specification: 60 ps after placement, 35 ps after the clock
# tree, 15 ps after global routing and 0 ps after extraction.

set margins {place 60.0 cts 35.0 grt 15.0 route 0.0}
set names {place placement cts "clock tree" grt "global route" route extraction}

if {[llength $argv] != 2} {
  puts "margins: usage: stage_margins.tcl REPORTS_DIR LEVEL"
  exit 2
}
lassign $argv reports level
set failed 0
set missing 0

# Read each stage's table
foreach {stage margin} $margins {
  set path [file join $reports $stage.slack.txt]
  if {![file readable $path]} {
    puts "margins: $level [dict get $names $stage]: no report $path"
    incr missing
    continue
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  # find the SS setup row
  set slack ""
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      puts "margins: $level: unparsed line in $path: $line"
      incr missing
      continue
    }
    lassign $fields row_stage corner check worst
    if {$row_stage eq $stage && $corner eq "SS" && $check eq "setup"} {
      set slack $worst
    }
  }
  if {$slack eq "" || ![string is double -strict $slack]} {
    puts "margins: $level [dict get $names $stage]: no SS setup slack in $path"
    incr missing
    continue
  }

  # compare with the margin
  if {$slack >= $margin} {
    puts [format "margins: %s %-13s %8.1f ps, margin %5.1f ps: met" $level [dict get $names $stage] $slack $margin]
  } else {
    puts [format "margins: %s %-13s %8.1f ps, margin %5.1f ps: MISSED by %.1f ps" $level [dict get $names $stage] $slack $margin [expr {$margin - $slack}]]
    incr failed
  }
}

if {$missing > 0} {
  puts "margins: $level: FAIL, $missing report(s) missing or unread"
  exit 1
}
if {$failed > 0} {
  puts "margins: $level: FAIL, $failed stage(s) short of their margin"
  exit 1
}
puts "margins: $level: PASS"
