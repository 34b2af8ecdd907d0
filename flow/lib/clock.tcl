# Clock tree procedures

# Take the clock pins of some macros off the net before the tree is built
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well before the flip-flops that they talk to. Returns {pin net} pairs.
proc detach_clock_pins {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend detached $iterm $net
        $iterm disconnect
      }
    }
  }
  puts "clock: [expr {[llength $detached] / 2}] macro clock pins taken off the tree"
  return $detached
}

# Find the leaf nets of a clock that no gate stands in front of
proc ungated_leaf_nets {root} {
  set leaves {}
  set seen [dict create [$root getName] 1]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set has_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set has_flops 1
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        set next [$output getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
    if {$has_flops && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each detached pin on the register tree, beside its nearest leaf
# Each pin gets a buffer of its own on the net that feeds the nearest leaf
# buffer, so that it is clocked with the registers. On the leaf net itself the
# 25 fF of an SRAM clock pin slowed that leaf by over 100 ps.
proc attach_to_register_tree {detached buffer_cell} {
  set count 0
  foreach {iterm root} $detached {
    set leaves [ungated_leaf_nets $root]
    if {[llength $leaves] == 0} {
      error "clock: no ungated leaf net under [$root getName]"
    }
    lassign [iterm_location $iterm] x y
    set best NULL
    set best_distance 1e30
    foreach leaf $leaves {
      foreach driver [$leaf getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
          continue
        }
        lassign [iterm_location $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
    set feed [[[$best getInst] findITerm A] getNet]
    $iterm connect $feed
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name macro_clock_$count -net_name macro_clock_$count
    puts [format "clock: %s beside leaf %s, %.1f um away" $pin [[$best getInst] getName] $best_distance]
    incr count
  }
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# Write skew and insertion delay of every clock at each corner
proc report_clock_tree {stage corners} {
  set file [open [report_path $stage.clock.txt] w]
  foreach corner $corners {
    puts $file "corner $corner"
    foreach command [list "report_clock_latency -corner $corner -digits 1" \
      "report_clock_latency -corner $corner -include_internal_latency -digits 1" \
      "report_clock_skew -corner $corner -digits 1" \
      "report_clock_skew -hold -corner $corner -digits 1"] {
      with_output_to_variable text $command
      puts $file $text
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set mean [mean_clock_arrival $name $corner]
      puts $file [format "mean register latency %s %s %.1f" $name $corner $mean]
      puts [format "%s: %s mean register latency at %s %.1f" $stage $name $corner $mean]
    }
  }
  close $file
}

# Move each clock gate to the middle of the registers it drives
# Placement pulls a gate towards its enable logic, up to 60 um from its
# registers, and the tree then reaches the gated registers up to 90 ps after
# the others.
proc place_gates_at_sinks {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [iterm_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    join_group_of_loads $inst $net
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "clock: $moved clock gates moved to their registers"
}

# Move the tree's leaf buffers to their registers, and the first buffer
# below each clock gate to the buffers it drives
# The tree builder left some leaves up to 55 um from their registers, where
# the rows had room, and sign-off read 71 ps of slew at TT on their pins.
proc place_leaves_at_sinks {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    if {[move_to_loads $inst]} {
      lappend leaves $inst
    }
  }
  set roots 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_0_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set gated 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated && [move_to_loads $inst]} {
      incr roots
    }
  }
  puts "clock: [llength $leaves] leaf buffers and $roots gated roots moved to their loads"
}

# Put each clock gate beside the first buffer it drives
# place_leaves_at_sinks moves that buffer among the buffers below it, which
# can leave the gate, with its weak output, 17 um away: routed round the west
# band's crowded rows, that wire read 8.3 fF against 2.5 estimated, and the
# 264 registers below the gate came 40 ps later than after the tree.
proc place_gates_beside_roots {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set iterm
    }]
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$root getName]]} {
      continue
    }
    join_group_of_loads $inst $net
    set box [$root getBBox]
    set x [expr {[$box xMin] - [[$inst getMaster] getWidth]}]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "clock: $moved clock gates placed beside their first buffer"
}

proc move_to_loads {inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [iterm_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  join_group_of_loads $inst [$output getNet]
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [ord::dbu_to_microns [$master getWidth]] / 2.0}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [ord::dbu_to_microns [$master getHeight]] / 2.0}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return 1
}

# Put a clock cell into the placement group of the cells it drives
# A group's region fences other cells out, so a leaf or gate of registers in
# a region was legalized onto the region's edge, 25 um from its registers.
proc join_group_of_loads {inst net} {
  if {[$inst getGroup] ne "NULL"} {
    return
  }
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set group [[$iterm getInst] getGroup]
      if {$group eq "NULL"} {
        return
      }
      if {[lsearch -exact $groups [$group getName]] < 0} {
        lappend groups [$group getName]
      }
    }
  }
  if {[llength $groups] == 1} {
    [[ord::get_db_block] findGroup [lindex $groups 0]] addInst $inst
  }
}

# Clock arrival at a pin at one corner, midway between early and late, in ps
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers below a net, through the tree's buffers
proc registers_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [iterm_name $iterm]
      } elseif {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# Nets above a pin, each with its driver's output, up to the clock port
proc nets_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend found $net [iterm_name $driver]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

# Mean clock arrival of a sample of registers
proc mean_arrival {pins corner} {
  set step [expr {max(1, [llength $pins] / 16)}]
  set times {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend times [clock_arrival_at [lindex $pins $index] $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Insertion delays of the hardened blocks at one corner, by block name
proc block_insertions {corner} {
  global block_libs
  set insertions {}
  foreach lib_file [dict get $block_libs $corner] {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text -> name]} {
      error "clock: no cell in $lib_file"
    }
    dict set insertions $name [block_insertion $lib_file]
    puts [format "clock: %s inserts %.1f ps at %s" $name [dict get $insertions $name] $corner]
  }
  return $insertions
}

# Insertion delay of a hardened block at a clock slew of 30 ps
# Midway between the earliest and latest register, from the block's own
# Liberty view, which the tree builder also reads.
proc block_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "clock: no $kind in $lib_file"
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "clock: no template $template in $lib_file"
    }
    lappend times [interpolate [split $index ,] [split $values ,] 30.0]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc interpolate {xs ys x} {
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1 || $i == [llength $xs] - 1} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Balance clock gates and hardened blocks against the registers' mean
# The tree builder counts a gate as a register, while the weak gate and the
# buffers below it add 60 to 120 ps, and it left the tiles' clock pins 80 ps
# apart. A gate or block whose registers come later than the mean by more than
# the tolerance moves to the net above that is early by about the difference;
# one that comes earlier gets a buffer in front of its clock pin.
proc balance_clock_gates {corner tolerance rounds delay_buffer insertions} {
  for {set round 0} {$round < $rounds} {incr round} {
    balance_round $corner $tolerance $delay_buffer $insertions
  }
}

proc balance_round {corner tolerance delay_buffer insertions} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set target [mean_clock_arrival clk $corner]
  set tapped 0
  set delayed 0
  set sinks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $registers] == 0} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set late [expr {[mean_arrival $registers $corner] - $target}]
    } elseif {[$master isBlock] && [dict exists $insertions [$master getName]]} {
      set clock_pin [$inst findITerm clk]
      set late [expr {[clock_arrival_at [iterm_name $clock_pin] $corner] \
        + [dict get $insertions [$master getName]] - $target}]
    } else {
      continue
    }
    incr sinks
    if {$late > $tolerance} {
      incr tapped [tap_higher $clock_pin $late $corner]
    } elseif {$late < -$tolerance} {
      incr delayed [delay_pin $clock_pin $late $tolerance $delay_buffer $corner]
    }
  }
  estimate_parasitics -placement
  puts [format "clock: %d of %d gates and blocks tapped higher, %d delayed; mean register latency %.1f before, %.1f after" \
    $tapped $sinks $delayed $target [mean_clock_arrival clk $corner]]
}

# Put buffers in front of a clock pin until it is no more than the tolerance early
proc delay_pin {clock_pin late tolerance delay_buffer corner} {
  set name [iterm_name $clock_pin]
  lassign [iterm_location $clock_pin] x y
  set early [expr {-$late}]
  set count 0
  while {$early > $tolerance && $count < 6} {
    set before [clock_arrival_at $name $corner]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -placement
    set early [expr {$early - ([clock_arrival_at $name $corner] - $before)}]
    incr count
  }
  puts [format "clock: %s %.1f ps early, %d buffers, %.1f ps left" $name [expr {-$late}] $count $early]
  return $count
}

# Move a clock pin to the net above that is early by about the given time
proc tap_higher {clock_pin late corner} {
  set now [clock_arrival_at [iterm_name $clock_pin] $corner]
  set best NULL
  set best_error $late
  foreach {net driver} [nets_above $clock_pin] {
    set early [expr {$now - [clock_arrival_at $driver $corner]}]
    if {abs($early - $late) < $best_error} {
      set best $net
      set best_early $early
      set best_error [expr {abs($early - $late)}]
    }
  }
  if {$best eq "NULL" || $best eq [$clock_pin getNet]} {
    return 0
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "clock: %s %.1f ps late, tapped %.1f ps higher on %s" [iterm_name $clock_pin] $late \
    $best_early [$best getName]]
  return 1
}

# Upsize the inner clock buffers below gates whose registers come late
# Only buffers that drive other buffers change: leaves that drive registers
# keep their size, because a larger leaf loads the buffer above it. Returns
# the count changed.
proc upsize_late_branches {patterns late_limit buffer_cell corner} {
  set mean [mean_clock_arrival clk $corner]
  set size [buffer_strength $buffer_cell]
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    set latest [tcl::mathfunc::max {*}[lmap pin $registers {clock_arrival_at $pin $corner}]]
    if {$latest - $mean <= $late_limit} {
      continue
    }
    puts [format "clock: %s registers up to %.1f ps after the mean" [$inst getName] [expr {$latest - $mean}]]
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set below [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$below getMaster] getName]]} {
          continue
        }
        set output [[$below findITerm Y] getNet]
        set inner 0
        foreach load [$output getITerms] {
          if {[$load getIoType] eq "INPUT" && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set inner 1
          }
        }
        if {$inner} {
          lappend buffers [$below getName]
          lappend queue $output
        }
      }
    }
  }
  set count 0
  foreach name [lsort -unique $buffers] {
    set inst [[ord::get_db_block] findInst $name]
    if {[buffer_strength [[$inst getMaster] getName]] < $size} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $buffer_cell
      incr count
    }
  }
  return $count
}

# Drive strength of a buffer cell from its name
proc buffer_strength {cell} {
  if {[regexp {^BUFx(\d+)} $cell -> strength]} {
    return $strength
  }
  return 0
}
