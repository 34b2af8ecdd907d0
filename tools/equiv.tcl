# Equivalence of a netlist with the RTL

array set option {blackbox {} clocks clk remove {} constants {} threads 4 budget 1800 hints {}}
if {[llength $argv] % 2 != 0} {
  puts "equiv: settings must come in pairs"
  exit 5
}
array set option $argv
foreach key {top files netlist work tech} {
  if {![info exists option($key)]} {
    puts "equiv: missing '$key'"
    exit 5
  }
}
set top $option(top)

proc fail {code message} {
  puts "equiv: $::top: FAIL, $message"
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

foreach key {files netlist} {
  if {![file readable $option($key)] || [file size $option($key)] == 0} {
    fail 5 "no $key at $option($key)"
  }
}

# Work in the real folder
# The checker refuses a path through a symbolic link and inputs beside its
# job file, so the inputs go one folder below the resolved work folder.
file mkdir $option(work)
set work [exec realpath $option(work)]
file delete -force [file join $work in]
file mkdir [file join $work in]
foreach name {job.yaml report.json eqcheck.log eqcheck.out ref.log} {
  file delete -force [file join $work $name]
}
puts "equiv: $top: $option(netlist) against $option(files), in $work"

source [file join $option(tech) tech.tcl]
set libraries [concat $cell_libs_SS $macro_libs]

# Write the reference from the RTL
set sources {}
foreach line [split [read_file $option(files)] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
set command [list gatesyn ref --top $top --threads $option(threads) \
  --findings [file join $work in ref.findings] -o [file join $work in ref.v]]
foreach library $libraries {
  lappend command --lib $library
}
foreach box $option(blackbox) {
  lappend command --blackbox $box
}
foreach port $option(remove) {
  lappend command --remove-port $port
}
if {[catch {exec {*}$command {*}$sources > [file join $work ref.log] 2>@1}]} {
  puts [exec tail -20 [file join $work ref.log]]
  fail 4 "the reference could not be written"
}
if {![file exists [file join $work in ref.v.boxes]]} {
  fail 4 "the reference has no box list"
}

# Report findings that bear on the proof
set findings [dict create]
foreach line [split [read_file [file join $work in ref.findings]] \n] {
  set kind [lindex [split $line] 0]
  if {$kind in {x z undriven init latch async full_case parallel_case stop}} {
    dict incr findings $kind
  }
}
dict for {kind count} $findings {
  puts "equiv: $top: reference finding '$kind' $count time(s), see in/ref.findings"
}
if {[dict exists $findings stop]} {
  fail 4 "the reference was stopped"
}
puts "equiv: $top: reference written ([llength $sources] files, boxes: [llength $option(blackbox)])"

# Copy the netlist without the removed outputs
# Scan outputs read the chains, which the RTL does not hold, so they leave
# both sides. Each port must be found once in the header and once declared.
set text [read_file $option(netlist)]
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
  fail 3 "no module $top in $option(netlist)"
}
lassign $header first last
set ports [string range $text $first $last]
foreach port $option(remove) {
  set count [regsub -all "(^|,)\\s*$port\\s*(?=,|$)" $ports {} ports]
  if {$count != 1} {
    fail 3 "port $port found $count times in the header of $top"
  }
}
regsub {^\s*,} $ports {} ports
regsub {,\s*$} $ports {} ports
set text [string replace $text $first $last $ports]
foreach port $option(remove) {
  set pattern "^(\[ \t\]*)output(\[ \t\]+\\\[\[^\\\]\]+\\\])?\[ \t\]+$port\[ \t\]*;"
  set count [regsub -all -line $pattern $text "\\1wire\\2 $port;" text]
  if {$count != 1} {
    fail 3 "output $port declared $count times in $top"
  }
}
write_file [file join $work in net.v] $text
puts "equiv: $top: netlist copied, [llength $option(remove)] port(s) removed"

# Write the job
set job {}
lappend job "input_paths:"
lappend job {  - ['in/ref.v', 'in/ref.v.boxes']}
lappend job {  - ['in/net.v', 'in/ref.v.boxes']}
lappend job "verilog_design1_top: '$top'"
lappend job "verilog_design2_top: '$top'"
lappend job "liberty_files: [quoted_list $libraries]"
lappend job "mode: replace"
lappend job "golden_x: free"
lappend job "coarse_cells: true"
lappend job "clock: [quoted_list $option(clocks)]"
if {[llength $option(clocks)] > 1} {
  lappend job "control_rule: off"
}
if {[llength $option(constants)] > 0} {
  set pairs [lmap {name value} $option(constants) {string cat "$name: $value"}]
  lappend job "constants: {[join $pairs {, }]}"
}
if {$option(hints) ne "" && [file isdirectory $option(hints)]} {
  lappend job "hints: [quoted_list [exec realpath $option(hints)]]"
} else {
  puts "equiv: $top: no synthesis stages to guide the search"
}
lappend job "threads: $option(threads)"
lappend job "budget_wall_s: $option(budget)"
lappend job "report_json: report.json"
lappend job "log_file: eqcheck.log"
write_file [file join $work job.yaml] "[join $job \n]\n"

# Prove
puts "equiv: $top: proving, at most $option(budget) s on $option(threads) threads"
set start [clock seconds]
cd $work
set code [catch {exec eqcheck --config job.yaml > eqcheck.out 2>@1} result options]
set seconds [expr {[clock seconds] - $start}]
set status 0
if {$code != 0} {
  set error [dict get $options -errorcode]
  if {[lindex $error 0] eq "CHILDSTATUS"} {
    set status [lindex $error 2]
  } else {
    fail 5 "the checker could not run: $result"
  }
}

# Show the verdict
set verdict ""
set details {}
foreach line [split [read_file eqcheck.out] \n] {
  if {[regexp {Verdict: (.*)$} $line -> verdict]} {
    break
  }
  if {[regexp {\] ((Found difference|diagnosis:).*)$} $line -> detail] && [llength $details] < 6} {
    lappend details $detail
  }
}
foreach detail $details {
  puts "equiv: $top: $detail"
}
if {$verdict eq ""} {
  puts [exec tail -20 eqcheck.out]
  fail [expr {$status == 0 ? 5 : $status}] "no verdict from the checker (exit $status, $seconds s)"
}
puts "equiv: $top: $verdict"
if {$status != 0} {
  fail $status "exit $status after $seconds s, see $work/eqcheck.log"
}
if {![string match EQUIVALENT* $verdict]} {
  fail 5 "exit 0 without an equivalent verdict"
}
puts "equiv: $top: PASS in $seconds s"
