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
