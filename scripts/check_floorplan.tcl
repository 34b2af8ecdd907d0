# Floorplan and scan check
#
# openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
# Environment: LEVEL (twa_tile or twa_top), DEF (default build/LEVEL/place.def),
# SETTINGS (default flow/LEVEL/setup.tcl), TECH_DIR (default build/tech).

set problems 0
proc fail {text} {
  global problems
  puts "floorplan: FAIL $text"
  incr problems
}
proc note {text} {
  puts "floorplan: $text"
}
proc setting {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}
proc need_file {path what} {
  if {![file isfile $path]} {
    puts "floorplan: FAIL missing $what $path"
    puts "FLOORPLAN FAIL"
    exit 1
  }
}

# Find the inputs
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {twa_tile twa_top}} {
  puts "floorplan: FAIL LEVEL must be twa_tile or twa_top"
  puts "FLOORPLAN FAIL"
  exit 1
}
set level $::env(LEVEL)
set def_file [setting DEF build/$level/place.def]
set settings_file [setting SETTINGS flow/$level/setup.tcl]
set tech_file [file join [setting TECH_DIR build/tech] tech.tcl]
need_file $def_file "placed design"
need_file $settings_file "flow settings"
need_file $tech_file "technology set-up"
note "$level from $def_file with $settings_file"

# Read the flow's settings apart from this session
set flow [interp create]
$flow eval [list source $tech_file]
$flow eval [list source $settings_file]
proc flow_value {name} {
  global flow settings_file
  if {![$flow eval [list info exists $name]]} {
    fail "$settings_file sets no $name"
    return ""
  }
  return [$flow eval [list set $name]]
}
set tech_lef [flow_value tech_lef]
set cell_lefs [flow_value cell_lefs]
set macro_lefs [flow_value macro_lefs]
set block_lefs [flow_value block_lefs]
set macro_halo [flow_value macro_halo]
set signal_layers [flow_value signal_layers]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  need_file $lef "LEF view"
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "the DEF holds [$block getName], not $level"
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
note [format "die %.2f x %.2f um" $die_width $die_height]

# Sort instances into macros, flip-flops and other cells
set macros {}
set cells {}
set flops {}
set scan_flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^SDF} $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend flops $inst
  }
}

# Check utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
# The tile is routed at 62%, and placement leaves room for the tree, hold buffers and repair.
if {$level eq "twa_tile" && ($utilization < 48.0 || $utilization > 64.0)} {
  fail [format "tile utilization %.1f%% is outside 48%% to 64%%" $utilization]
}

# Check macro keep-outs
if {![string is double -strict $macro_halo] || $macro_halo < 1.0} {
  fail "macro halo '$macro_halo' is below 1 um"
  set macro_halo 1.0
}
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells lie within $macro_halo um of [$macro getName]"
  }
}
note "[llength $macros] macros checked against a $macro_halo um keep-out"

# Check macro orientations
proc by_x {one two} {
  expr {[[$one getBBox] xMin] - [[$two getBBox] xMin]}
}
if {$level eq "twa_tile"} {
  set weight {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
      lappend weight $macro
    }
  }
  set weight [lsort -command by_x $weight]
  if {[llength $weight] != 4} {
    fail "[llength $weight] weight SRAMs, not 4"
  }
  # Each facing pair is mirrored on its left, so that the pin edges meet at the channel.
  foreach {left right} $weight {
    if {$right eq ""} {
      break
    }
    set pair "[$left getOrient]/[$right getOrient]"
    note "weight SRAM pair [$left getName] and [$right getName]: $pair"
    if {$pair ne "MY/R0"} {
      fail "weight SRAM pair [$left getName] and [$right getName] is $pair, not MY/R0"
    }
  }
} else {
  set north {}
  set south {}
  for {set index 0} {$index < 8} {incr index} {
    set tile [$block findInst u_tile_$index]
    if {$tile eq "NULL"} {
      fail "no instance u_tile_$index"
      continue
    }
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    if {[$tile getOrient] ne $wanted} {
      fail "u_tile_$index is [$tile getOrient], not $wanted"
    }
    if {$index < 4} {
      lappend north $tile
    } else {
      lappend south $tile
    }
  }
  # Rows run west to east, north above south, with channels of 12 um at most.
  foreach row [list $north $south] {
    foreach one [lrange $row 0 end-1] two [lrange $row 1 end] {
      set gap [microns [expr {[[$two getBBox] xMin] - [[$one getBBox] xMax]}]]
      if {$gap < 0 || $gap > 12.0} {
        fail [format "channel of %.2f um between %s and %s (0 to 12 um, west to east)" $gap [$one getName] [$two getName]]
      }
    }
  }
  foreach one $north two $south {
    if {$one ne "" && $two ne "" && [[$one getBBox] yMin] <= [[$two getBBox] yMax]} {
      fail "[$one getName] is not north of [$two getName]"
    }
  }
  note "tile orientations and channels checked"
}

# Check pin sides
proc side_of {box} {
  global die
  set sides {}
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  return $sides
}
proc wanted_side {level name} {
  if {$level eq "twa_tile"} {
    return south
  }
  if {[regexp {^(op_|wr_)} $name]} {
    return west
  }
  if {[regexp {^res_} $name]} {
    return east
  }
  return south
}
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set top_layer [expr {$level eq "twa_tile" ? "M6" : "M7"}]
set top_index [lsearch $layer_order $top_layer]
set misplaced 0
set high_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set wanted [wanted_side $level $name]
      if {$wanted ni [side_of $box]} {
        if {$misplaced < 10} {
          fail "port $name is on [side_of $box], not $wanted"
        }
        incr misplaced
      }
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
        incr high_pins
      }
    }
  }
  if {$level eq "twa_top" && $name eq "clk"} {
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
    if {abs($centre - $die_width / 2) > 0.1 * $die_width} {
      fail [format "clk is at %.1f um, not near the middle of the south edge" $centre]
    }
  }
}
if {$misplaced > 0} {
  fail "$misplaced pin shapes in all are on the wrong side"
}
note "[llength [$block getBTerms]] ports checked for their sides"

# Check routing layers
if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $signal_layers -> bottom top]} {
  fail "signal layers '$signal_layers' are not a range such as M2-M6"
} elseif {[lsearch $layer_order $top] > $top_index || [lsearch $layer_order $bottom] < 0} {
  fail "signal layers $signal_layers reach above $top_layer"
}
if {$high_pins > 0} {
  fail "$high_pins pin shapes lie above $top_layer"
}
note "signal layers $signal_layers, at most $top_layer"

# Check scan flip-flops
if {[llength $flops] > 0} {
  fail "[llength $flops] flip-flops have no scan input, such as [[lindex $flops 0] getName]"
}
if {[llength $scan_flops] == 0} {
  fail "the design has no scan flip-flops"
}
set open_inputs 0
foreach flop $scan_flops {
  foreach pin {SI SE} {
    if {[[$flop findITerm $pin] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$open_inputs > 0} {
  fail "$open_inputs scan inputs or enables are unconnected"
}

# Trace the chains from the scan_in pins
proc next_scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_scan_inputs [$out getNet]]
        }
      }
    }
  }
  return $found
}
set chains 0
set longest 0
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]] || [$term getNet] eq "NULL"} {
    continue
  }
  set length 0
  set seen {}
  set next [next_scan_inputs [$term getNet]]
  while {[llength $next] == 1 && ![dict exists $seen $next]} {
    dict set seen $next 1
    incr length
    set out [$next findITerm QN]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      break
    }
    set next [next_scan_inputs [$out getNet]]
  }
  if {$length > 0} {
    incr chains
    set longest [expr {max($longest, $length)}]
  }
}
note "[llength $scan_flops] scan flip-flops, [llength $flops] others; $chains chains stitched from scan_in, longest $longest"
if {$longest > 1500} {
  fail "a chain holds $longest flip-flops (1500 at most)"
}

if {$problems > 0} {
  puts "FLOORPLAN FAIL: $problems problems"
  exit 1
}
puts "FLOORPLAN PASS"
