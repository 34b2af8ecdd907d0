# Technology set-up and approved cells

set output_dir [lindex $argv 0]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]
file mkdir $output_dir

proc read_text {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return $data
}

proc drive_value {token} {
  if {[string index $token 0] eq "p"} {
    set token "0$token"
  }
  return [string map {p .} $token]
}

# Library files by corner
set vts {R L SL}
set groups {AO INVBUF OA SEQ SIMPLE}
set corners {SS TT FF}
array set libs {}
foreach corner $corners {
  set libs($corner) {}
  foreach vt $vts {
    foreach group $groups {
      set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} {
        error "no $group ${vt}VT $corner library in $lib_dir"
      }
      # The SIMPLE RVT FF library has a later release beside the original.
      # Take the original, so that every corner comes from one release.
      lappend libs($corner) [lindex [lsort $found] 0]
    }
  }
}
set macros {fakeram_256x128 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs [file join $lib_dir $macro.lib]
  lappend macro_lefs [file join $lef_dir $macro.lef]
}
foreach path [concat $macro_libs $macro_lefs] {
  if {![file exists $path]} {
    error "missing $path"
  }
}
puts "make_tech: [llength $libs(SS)] cell libraries a corner, [llength $macros] macros"

# Cells, input counts and functions
array set inputs {}
array set sequential {}
set cells {}
foreach path $libs(SS) {
  set text [read_text $path]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  set count [expr {[llength $starts] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set span [lindex $starts [expr {2 * $index}]]
    set name_span [lindex $starts [expr {2 * $index + 1}]]
    set name [string range $text {*}$name_span]
    if {$index + 1 < $count} {
      set end [lindex [lindex $starts [expr {2 * $index + 2}]] 0]
    } else {
      set end [string length $text]
    }
    set body [string range $text [lindex $span 1] $end]
    set inputs($name) [regexp -all {direction\s*:\s*"?input"?\s*;} $body]
    set sequential($name) [regexp {\m(ff|latch|clock_gating_integrated_cell)\s*[\(:]} $body]
    lappend cells $name
  }
}
set cells [lsort -unique $cells]
puts "make_tech: [llength $cells] cells in the SS libraries"

# Kit dont-use patterns from the platform configuration
set kit_patterns {}
set config [read_text [file join $platform config.mk]]
foreach line [split $config \n] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
    lappend kit_patterns {*}$words
  }
}
if {[llength $kit_patterns] == 0} {
  error "no DONT_USE_CELLS in the platform configuration"
}
puts "make_tech: kit dont-use $kit_patterns"

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Group every cell by function and threshold voltage
array set members {}
foreach cell $cells {
  if {![regexp {^(.*)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $cell -> stem drive suffix vt]} {
    error "cell name not understood: $cell"
  }
  lappend members($stem$suffix,$vt) [list $cell [drive_value $drive]]
}

# Project rules on top of the kit's list
array set reason {}
foreach cell $cells {
  if {[matches_any $cell $kit_patterns]} {
    set reason($cell) kit
  }
}
foreach key [array names members] {
  set family [lsort -real -index 1 $members($key)]
  if {[llength $family] > 1} {
    set weakest [lindex $family 0 0]
    if {![info exists reason($weakest)]} {
      set reason($weakest) "weakest drive"
    }
  }
}
foreach cell $cells {
  if {[info exists reason($cell)]} {
    continue
  }
  if {$sequential($cell)} {
    # Flops must have an SDFH scan twin, so only DFFHQN stays
    if {![string match DFFHQNx* $cell]} {
      set reason($cell) "no scan twin"
    }
  } elseif {$inputs($cell) > 6} {
    set reason($cell) "more than six inputs"
  }
}

set approved {}
set barred {}
foreach cell $cells {
  if {[info exists reason($cell)]} {
    lappend barred [list $cell $reason($cell)]
  } else {
    lappend approved $cell
  }
}

# Keep SLVT out of synthesis
# Synthesis maps to RVT and LVT, and repair may then swap a cell to SLVT
# where a path needs it. The share of each level is checked after layout.
set repair_only {}
foreach cell $approved {
  if {[string match *_ASAP7_75t_SL $cell]} {
    lappend repair_only $cell
  }
}
if {[lsearch -glob $approved DFFHQNx*_R] < 0 || [lsearch -glob $approved BUFx*_R] < 0} {
  error "approved list has no flip-flop or buffer"
}
puts "make_tech: [llength $approved] approved ([llength $repair_only] SLVT for repair only), [llength $barred] barred"

set channel [open [file join $output_dir approved_cells.txt] w]
puts $channel [join $approved \n]
close $channel
set channel [open [file join $output_dir dont_use.txt] w]
foreach entry $barred {
  puts $channel [format "%-32s %s" {*}$entry]
}
foreach cell $repair_only {
  puts $channel [format "%-32s %s" $cell "SLVT, left to repair"]
}
close $channel

# Tracks of the platform, without the pad layer
set tracks {}
foreach line [split [read_text [file join $platform openRoad make_tracks.tcl]] \n] {
  if {[regexp {^\s*make_tracks\s+(M[0-9])\s} $line]} {
    lappend tracks [string trim $line]
  }
}
set channel [open [file join $output_dir tracks.tcl] w]
puts $channel [join $tracks \n]
close $channel

# Site, row height and physical cells from the cell LEF
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set cell_lef [read_text [lindex $cell_lefs 0]]
if {![regexp {SITE\s+(\S+)\s+CLASS\s+CORE\s*;\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $cell_lef -> site site_width row_height]} {
  error "no core site in [lindex $cell_lefs 0]"
}
foreach name {TAPCELL_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
  if {![regexp "MACRO $name\\s" $cell_lef]} {
    error "$name missing from the cell LEF"
  }
}

# Variables for synthesis and layout
set channel [open [file join $output_dir tech.tcl] w]
puts $channel "# ASAP7 set-up"
puts $channel "set tech_lef [list [file join $lef_dir asap7_tech_1x_201209.lef]]"
puts $channel "set cell_lefs [list $cell_lefs]"
puts $channel "set macro_lefs [list $macro_lefs]"
puts $channel "set macro_libs [list $macro_libs]"
foreach corner $corners {
  puts $channel "set cell_libs_$corner [list $libs($corner)]"
}
puts $channel "set rc_file [list [file join $platform setRC.tcl]]"
puts $channel "set dont_use_cells [list [lsort [concat [lmap entry $barred {lindex $entry 0}] $repair_only]]]"
puts $channel "set repair_dont_use_cells [list [lsort [lmap entry $barred {lindex $entry 0}]]]"
puts $channel "set site [list $site]"
puts $channel "set site_width $site_width"
puts $channel "set row_height $row_height"
puts $channel "set tap_cell TAPCELL_ASAP7_75t_R"
puts $channel "set tap_distance 25"
puts $channel "set tie_high {TIEHIx1_ASAP7_75t_R H}"
puts $channel "set tie_low {TIELOx1_ASAP7_75t_R L}"
puts $channel "set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}"
puts $channel "set tracks_file [list [file normalize [file join $output_dir tracks.tcl]]]"
close $channel
puts "make_tech: wrote $output_dir"
