# Clock arrival at the registers of a level

# Reports, at one corner, how far apart the registers' clock arrivals lie,
# by clock gate, and where each tile's registers stand against the mean. The
# arrival is midway between early and late, as the constraints measure it.

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) lib clock.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

set corner $::env(CORNER)
set report $::env(REPORT)
set spread_aim 60.0

# Load one corner, the database and its wires
read_views $corner
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_timing $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(WIRES) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $rcx_rules
} else {
  estimate_parasitics -$::env(WIRES)
}
time_ports $::env(SDC)

# Arrival at every register of clk
set found [::clock_arrival::sinks clk]
if {[dict size $found] != 1 || [dict size [lindex [dict values $found] 0]] == 0} {
  puts "clock_report: FAIL, no register arrivals of clk at $corner"
  exit 1
}
set scene [lindex [dict keys $found] 0]
set arrivals [dict get $found $scene]

# Group the registers by the gate above them
proc gate_above {pin_name} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "ungated"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return "ungated"
    }
    set net [$input getNet]
  }
  return "ungated"
}

set groups {}
set times {}
dict for {pin time} $arrivals {
  set name [get_full_name $pin]
  dict lappend groups [gate_above $name] [list $time $name]
  lappend times $time
}
set count [llength $times]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set sorted [lsort -real -index 0 [concat {*}[dict values $groups]]]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end]
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# Write the report
set channel [open $report w]
puts $channel "Clock arrival of clk at the registers of $::env(LEVEL), $corner, [file tail $::env(DATABASE)] ($::env(WIRES) wires)"
puts $channel ""
puts $channel [format "registers      %d" $count]
puts $channel [format "mean           %.1f ps" $mean]
puts $channel [format "earliest       %.1f ps  %s" {*}$earliest]
puts $channel [format "latest         %.1f ps  %s" {*}$latest]
puts $channel [format "spread         %.1f ps  (aim %.0f)" $spread $spread_aim]
puts $channel ""
puts $channel "By gate: registers, earliest, mean and latest arrival in ps"
foreach {gate members} [lsort -stride 2 -index 0 $groups] {
  set values [lmap member $members {lindex $member 0}]
  puts $channel [format "  %-56s %6d %7.1f %7.1f %7.1f" $gate [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Each tile's registers, from its clock pin and its own insertion delay
set insertions [expr {[dict size $block_libs] > 0 ? [block_insertions $corner] : {}}]
if {[dict size $insertions] > 0} {
  puts $channel ""
  puts $channel "Tiles: clock pin arrival, insertion delay and their sum less the mean, in ps"
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $insertions $master]} {
      continue
    }
    set pin_time [clock_arrival_at "[$inst getName]/clk" $scene]
    set insertion [dict get $insertions $master]
    puts $channel [format "  %-12s %7.1f %7.1f %+7.1f" [$inst getName] $pin_time $insertion \
      [expr {$pin_time + $insertion - $mean}]]
  }
}
close $channel
puts [format "clock_report: %s %s %s: %d registers, mean %.1f ps, spread %.1f ps (%s)" $::env(LEVEL) \
  $corner [file tail $::env(DATABASE)] $count $mean $spread [expr {$spread <= $spread_aim ? "within the aim" : "over the aim"}]]
