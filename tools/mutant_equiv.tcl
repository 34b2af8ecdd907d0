# Equivalence of an RTL mutant from reset

array set option {clocks clk period 1000 constants {} threads 2 budget 2400 memory 8
  reset_cycles 96 unset coupled golden_edits {} blackbox {} macros 0}
if {[llength $argv] % 2 != 0} {
  puts "mutant_equiv: settings must come in pairs"
  exit 5
}
array set option $argv
foreach key {top files mutant work tech reset} {
  if {![info exists option($key)]} {
    puts "mutant_equiv: missing '$key'"
    exit 5
  }
}
set top $option(top)
set tools [file dirname [file normalize [info script]]]

proc fail {code message} {
  puts "mutant_equiv: $::top: FAIL, $message"
  exit $code
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc quoted_list {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

proc yaml_map {pairs} {
  return "{[join [lmap {name value} $pairs {string cat "$name: $value"}] {, }]}"
}

# Run one checker job from reset, return exit code, verdict and seconds
# Both designs start from power-ups alike in their paired registers
# (unset_registers: coupled), so that the two jobs of one mutant chain.
proc prove {folder} {
  set job [list "input_paths:" \
    {  - ['in/ref.v', 'in/ref.v.boxes']} \
    {  - ['in/net.v', 'in/ref.v.boxes']} \
    "verilog_design1_top: '$::top'" \
    "verilog_design2_top: '$::top'" \
    "liberty_files: [quoted_list $::libraries]" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [quoted_list $::option(clocks)]" \
    "mode: reset" \
    "reset: [yaml_map $::option(reset)]" \
    "reset_cycles: $::option(reset_cycles)" \
    "unset_registers: $::option(unset)"]
  # Count the reset's ticks on each clock
  # With several clocks and no settle_on the checker counts no tick at all.
  if {[llength $::option(clocks)] > 1} {
    lappend job "control_rule: off" "settle_on: each_clock"
  }
  if {[llength $::option(constants)] > 0} {
    lappend job "constants: [yaml_map $::option(constants)]"
  }
  lappend job "hints: [quoted_list [file join $::work synth stages]]" \
    "threads: $::option(threads)" "budget_wall_s: $::option(budget)" \
    "budget_rss_gb: $::option(memory)" \
    "report_json: report.json" "log_file: eqcheck.log" "trace_vcd: trace.vcd"
  write_file [file join $folder job.yaml] "[join $job \n]\n"

  set name [file tail $folder]
  puts "mutant_equiv: $::top: $name, at most $::option(budget) s on $::option(threads) threads"
  set start [clock seconds]
  set here [pwd]
  cd $folder
  set code [catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1} result options]
  cd $here
  set seconds [expr {[clock seconds] - $start}]
  set status 0
  if {$code != 0} {
    set error [dict get $options -errorcode]
    if {[lindex $error 0] ne "CHILDSTATUS"} {
      fail 5 "the checker could not run: $result"
    }
    set status [lindex $error 2]
  }

  # Take the verdict, which must agree with the exit code
  set verdict ""
  foreach line [split [read_file [file join $folder eqcheck.out]] \n] {
    regexp {Verdict: (.*)$} $line -> verdict
  }
  set word [lindex [split $verdict] 0]
  if {$verdict eq ""} {
    set status [expr {$status == 0 ? 5 : $status}]
    set verdict "no verdict"
  } elseif {($status == 0) != ($word eq "EQUIVALENT") || ($status == 1) != ($word eq "NOT-EQUIVALENT")} {
    puts "mutant_equiv: $::top: $name: exit $status does not match the verdict"
    set status 5
  }
  puts "mutant_equiv: $::top: $name: $verdict"
  puts "mutant_equiv: $::top: $name: exit $status after $seconds s"
  return [list $status $word $seconds]
}

if {[llength $option(clocks)] > 1 && $option(reset_cycles) > 64} {
  fail 5 "with several clocks the reset lasts at most 64 cycles"
}
if {![file readable $option(files)] || [file size $option(files)] == 0} {
  fail 5 "no file list at $option(files)"
}
source [file join $option(tech) tech.tcl]
set libraries $cell_libs_SS
if {$option(macros)} {
  lappend libraries {*}$macro_libs
}

# Work in the real folder, inputs one folder below each job
file mkdir $option(work)
set work [exec realpath $option(work)]
foreach folder {src synth link proof} {
  file delete -force [file join $work $folder]
}
file delete -force [file join $work result.txt]
file mkdir [file join $work src] [file join $work link in] [file join $work proof in]

# Write edited copies of the sources
# Each edit names a source (a file or an earlier copy), the copy it writes,
# a line and the text that changes there. The line must hold the old text
# exactly once, so that a moved line fails here instead of proving an
# unmutated copy.
proc edit_sources {side edits} {
  set copies [dict create]
  foreach edit $edits {
    lassign $edit source target number old new
    if {[dict exists $copies $source]} {
      set text [dict get $copies $source]
    } else {
      set text [read_file $source]
    }
    set lines [split $text \n]
    set index [expr {$number - 1}]
    set line [lindex $lines $index]
    set first [string first $old $line]
    if {$first < 0 || [string first $old $line [expr {$first + 1}]] >= 0} {
      fail 5 "'$old' is not found exactly once on line $number of $source"
    }
    set edited [string replace $line $first [expr {$first + [string length $old] - 1}] $new]
    dict set copies $target [join [lreplace $lines $index $index $edited] \n]
    puts "mutant_equiv: $::top: $side: $target line $number: [string trim $edited]"
  }

  # List the sources, copies in place of the files they replace
  set folder [file join $::work src $side]
  file mkdir $folder
  set sources {}
  foreach item [split [read_file $::option(files)] \n] {
    set item [string trim $item]
    if {$item ne "" && ![string match #* $item]} {
      lappend sources [file normalize $item]
    }
  }
  set names [lmap item $sources {file tail $item}]
  dict for {target text} $copies {
    set path [file join $folder $target]
    write_file $path $text
    set index [lsearch -exact $names $target]
    if {$index >= 0} {
      lset sources $index $path
    } else {
      lappend sources $path
    }
  }
  write_file [file join $folder files.f] "[join $sources \n]\n"
  return $sources
}

if {[llength $option(mutant)] == 0} {
  fail 5 "the mutant has no edit"
}
set sources [edit_sources golden $option(golden_edits)]
set mutant_sources [edit_sources mutant $option(mutant)]

# Write the RTL's reference and the mutant's
foreach {folder list} [list proof $sources link $mutant_sources] {
  set command [list gatesyn ref --top $top --threads $option(threads) \
    --findings [file join $work $folder in ref.findings] -o [file join $work $folder in ref.v]]
  foreach library $libraries {
    lappend command --lib $library
  }
  foreach box $option(blackbox) {
    lappend command --blackbox $box
  }
  if {[catch {exec {*}$command {*}$list > [file join $work $folder ref.log] 2>@1}]} {
    puts [exec tail -20 [file join $work $folder ref.log]]
    fail 4 "the reference in $folder could not be written"
  }
  foreach finding [split [read_file [file join $work $folder in ref.findings]] \n] {
    if {[lindex [split $finding] 0] in {x z undriven init latch stop}} {
      fail 4 "reference finding '$finding', see $folder/in/ref.findings"
    }
  }
}
puts "mutant_equiv: $top: references written"

# Synthesize the mutant
# Timing does not bear on the proof, so one clock constraint is enough.
set sdc [file join $work src clocks.sdc]
write_file $sdc [join [lmap clock $option(clocks) {
  string cat "create_clock -name $clock -period $option(period) \[get_ports $clock\]\n"
}] {}]
set command [list gatesyn [file join $tools synth.tcl] top $top files [file join $work src mutant files.f] \
  sdc $sdc tech $option(tech) out [file join $work synth] threads $option(threads)]
if {[llength $option(blackbox)] > 0} {
  lappend command blackbox $option(blackbox)
}
if {[catch {exec {*}$command > [file join $work synth.log] 2>@1}]} {
  puts [exec tail -20 [file join $work synth.log]]
  fail 4 "the mutant could not be synthesized"
}
foreach folder {link proof} {
  file copy -force [file join $work synth synth.v] [file join $work $folder in net.v]
}
puts "mutant_equiv: $top: mutant synthesized"

# Prove the netlist equal to the mutant
# A strict register-by-register job would be the closer link, but the checker
# leaves a register that drives a port unpaired by name there.
lassign [prove [file join $work link]] link_status link_word link_seconds
if {$link_status != 0} {
  fail 6 "the netlist does not stand for the mutant (exit $link_status), see $work/link"
}

# Prove the mutant's netlist equal to the RTL
lassign [prove [file join $work proof]] status word seconds
write_file [file join $work result.txt] \
  "link $link_status $link_word $link_seconds\nproof $status $word $seconds\n"
switch -- $status {
  0 {puts "mutant_equiv: $top: EQUIVALENT, the mutant equals the RTL from the reset"}
  1 {puts "mutant_equiv: $top: NOT-EQUIVALENT, see the trace in $work/proof"}
  2 {puts "mutant_equiv: $top: NO ANSWER within $option(budget) s, which proves nothing"}
  default {puts "mutant_equiv: $top: the proof could not run, see $work/proof"}
}
exit $status
