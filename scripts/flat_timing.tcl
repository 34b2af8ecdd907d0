# Flat timing across the tile boundary

source [file join $::env(FLOW_DIR) lib common.tcl]

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc require {args} {
  foreach path $args {
    if {![file exists $path]} {
      fail "missing $path"
    }
  }
}

# Write the top's netlist and estimated parasitics from an unrouted database
# Until the top is routed, its own wires are estimated as the flow does at
# that stage, and the tiles keep their extracted wires.
if {[info exists ::env(ESTIMATE)]} {
  source [file join $::env(FLOW_DIR) twa_top setup.tcl]
  require $::env(DATABASE) {*}[dict get $block_libs SS] {*}$block_lefs
  read_views SS
  read_db $::env(DATABASE)
  source $rc_file
  source [file join $::env(FLOW_DIR) twa_top clock.tcl]
  estimate_parasitics -$::env(ESTIMATE) -spef_file $::env(TOP_SPEF)
  write_verilog $::env(TOP_NETLIST)
  puts "flat_timing: wrote $::env(TOP_NETLIST) and $::env(TOP_SPEF), wires estimated from $::env(ESTIMATE)"
  exit 0
}

set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set report $::env(REPORT)
set top_wires [expr {[info exists ::env(TOP_WIRES)] ? $::env(TOP_WIRES) : "extracted"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set unannotated_limit [expr {[info exists ::env(MAX_UNANNOTATED)] ? $::env(MAX_UNANNOTATED) : 10}]
require $top_netlist $top_spef $tile_netlist $tile_spef $::env(SDC) $::env(TILE_SDC)

# Read one corner only
# With several corners loaded the fast view gets slow delays.
foreach lib [concat [set cell_libs_$corner] $macro_libs] {
  read_liberty $lib
}

# Link the top around the tile's own netlist
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design twa_top]} {
  fail "the netlists do not link"
}
set tiles [get_cells -quiet -filter "ref_name == twa_tile" *]
if {[llength $tiles] == 0} {
  fail "no twa_tile instance in $top_netlist"
}
foreach tile $tiles {
  if {[llength [get_cells -quiet [get_full_name $tile]/*]] == 0} {
    fail "[get_full_name $tile] is empty, so $tile_netlist does not define twa_tile"
  }
}
puts "flat_timing: [llength $tiles] tiles, [llength [get_cells -hierarchical *]] cells"

# Annotate the top's wires, then each tile copy's
if {[catch {read_spef $top_spef} message]} {
  fail "$top_spef does not read: $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $tile_spef} message]} {
    fail "$tile_spef does not read into [get_full_name $tile]: $message"
  }
}

# Count the drivers with loads that lack parasitics
# A driver with nothing on its net has no wire, so it is not counted.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "annotation report not understood"
}
set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
if {[llength $listed] / 2 != $listed_count + $partial_count} {
  fail "annotation report lists [expr {[llength $listed] / 2}] of [expr {$listed_count + $partial_count}] drivers"
}
set unannotated {}
foreach {-> name} $listed {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
puts "flat_timing: [llength $unannotated] drivers with loads lack parasitics ($partial_count in part)"
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] drivers with loads lack parasitics (limit $unannotated_limit), e.g. [lrange $unannotated 0 4]"
}

# Constrain as the top, with the tile's SRAM derates
# The top's constraints do not reach the SRAMs inside the tiles, so their
# derate lines are taken from the tile's constraints.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(SDC)
set channel [open $::env(TILE_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
  }
}
close $channel
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Tell where a pin lies: the top or one tile copy
proc scope {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_[0-9]+)/} $name -> tile]} {
    return $tile
  }
  return top
}

proc path_table {channel path_ends} {
  puts $channel [format "%9s  %-8s %-8s %s" slack_ps from to "startpoint -> endpoint"]
  foreach path_end $path_ends {
    set start [$path_end startpoint]
    set end [$path_end endpoint]
    puts $channel [format "%9.1f  %-8s %-8s %s -> %s" [expr {[$path_end slack] * 1e12}] \
      [scope $start] [scope $end] [get_full_name $start] [get_full_name $end]]
  }
}

# Find the pins of the tile boundary
set boundary [get_pins [lmap tile $tiles {string cat [get_full_name $tile] /*}]]

# Write slack, the worst paths and the worst boundary paths of both checks
file mkdir [file dirname $report]
set channel [open $report w]
set summary [list "flat $corner:"]
set misses {}
puts $channel "Flat timing of twa_top at $corner"
puts $channel ""
puts $channel "top netlist   $top_netlist"
puts $channel "top wires     $top_wires ($top_spef)"
puts $channel "tile netlist  $tile_netlist, [llength $tiles] copies"
puts $channel "tile wires    extracted ($tile_spef)"
puts $channel "clocks        $clocks"
puts $channel "unannotated   [llength $unannotated] drivers with loads"
foreach {check side} {setup max hold min} {
  set worst [expr {[worst_slack -$side] * 1.0}]
  set tns [expr {[total_negative_slack -$side] * 1.0}]
  set path_ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack]
  set path_ends [lrange [lsort -real -index 0 [lmap path_end $path_ends {list [$path_end slack] $path_end}]] 0 19]
  set path_ends [lmap pair $path_ends {lindex $pair 1}]
  set crossing [lrange [lsort -real -index 0 [lmap path_end $crossing {list [$path_end slack] $path_end}]] 0 19]
  set crossing [lmap pair $crossing {lindex $pair 1}]
  set boundary_worst [expr {[llength $crossing] ? [[lindex $crossing 0] slack] * 1e12 : "none"}]
  puts $channel ""
  puts $channel [string totitle $check]
  puts $channel ""
  puts $channel [format "worst slack            %8.1f ps" $worst]
  puts $channel [format "total negative slack   %8.1f ps" $tns]
  if {$boundary_worst eq "none"} {
    puts $channel "worst boundary slack   none"
  } else {
    puts $channel [format "worst boundary slack   %8.1f ps" $boundary_worst]
  }
  puts $channel ""
  puts $channel "Worst $check paths, one an endpoint"
  path_table $channel $path_ends
  puts $channel ""
  puts $channel "Worst $check paths through the tile boundary"
  path_table $channel $crossing
  lappend summary [format "%s worst %.1f ps, tns %.1f ps, boundary %s ps;" $check $worst $tns \
    [expr {$boundary_worst eq "none" ? "none" : [format %.1f $boundary_worst]}]]

  # Note every negative slack
  if {$worst < 0} {
    lappend misses [format "worst %s slack %.1f ps" $check $worst]
  }
  if {$boundary_worst ne "none" && $boundary_worst < 0} {
    lappend misses [format "worst %s slack through the tile boundary %.1f ps" $check $boundary_worst]
  }
}

# Give the worst boundary path in full
puts $channel ""
puts $channel "Worst setup path through the tile boundary"
close $channel
report_checks -path_delay max -through $boundary -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report

lappend summary "top wires $top_wires"
puts [join $summary " "]
set channel [open $report a]
puts $channel ""
puts $channel [join $summary " "]
foreach miss $misses {
  puts $channel "FAIL $miss is below 0"
}
close $channel

# Fail on negative slack at this corner
if {[llength $misses] > 0} {
  fail "at $corner, [join $misses {, }], below 0"
}
puts "flat_timing: PASS at $corner, every slack at least 0"
