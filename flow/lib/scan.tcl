# Scan flip-flop swap

# Replace every DFFHQN by the SDFH of the same drive and threshold
# SE goes to the scan enable port. SI takes the flop's own QN until the chains
# are stitched after global placement, so no tie cells are needed.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    error "scan: no net on port $enable_port"
  }
  set enable_net [$enable_term getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    if {![dict exists $connections QN]} {
      set net [odb::dbNet_create $block "${name}_scan_loop"]
      [$flop findITerm QN] connect $net
      dict set connections QN $net
    }
    [$flop findITerm SI] connect [dict get $connections QN]
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped to SDFH"
  return $swapped
}

# Find the flip-flops that a clock port reaches
# The search passes through clock gates, buffers and inverters.
proc clock_domain_flops {block port} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "scan: no net on clock port $port"
  }
  set flops {}
  set seen [dict create]
  set queue [list [$term getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(ICG|BUF|INV|CKINV)} $master] && $pin in {CLK A}} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
  }
  return $flops
}

# Order flip-flops up one half of a strip and down the other
# Bands of a few rows are walked in alternate directions, so that a chain starts
# and ends at the strip's south end, next to the scan pins.
proc serpentine_order {units band} {
  set xs [lsort -real [lmap unit $units {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $row $key $unit]
    } else {
      lappend down [list $row [expr {-$key}] $unit]
    }
  }
  set up [lsort -real -index 1 $up]
  set up [lsort -integer -index 0 $up]
  set down [lsort -real -index 1 $down]
  set down [lsort -integer -decreasing -index 0 $down]
  return [lmap item [concat $up $down] {lindex $item 2}]
}

# Stitch the chains of one clock domain by location
# Each synchronizer's first stage (meta) goes into the chain right ahead of its
# second stage, so that it never ends a chain and feeds nothing but that stage.
proc stitch_domain {block clock ports band pin_layer report} {
  set flops [clock_domain_flops $block $clock]
  set by_name [dict create]
  foreach flop $flops {
    dict set by_name [$flop getName] $flop
  }
  set units {}
  set paired [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if {[regexp {^(.*)\.meta\$_DFF_P_$} $name -> prefix] && [dict exists $by_name "$prefix.q\$_DFF_P_"]} {
      set second [dict get $by_name "$prefix.q\$_DFF_P_"]
      dict set paired [$second getName] 1
      lappend units [concat [flop_location $second] [list [list $flop $second]]]
    }
  }
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $paired $name] || [regexp {\.meta\$_DFF_P_$} $name]} {
      continue
    }
    lappend units [concat [flop_location $flop] [list [list $flop]]]
  }
  foreach flop $flops {
    if {[regexp {\.meta\$_DFF_P_$} [$flop getName]] && ![dict exists $paired [pair_partner [$flop getName]]]} {
      error "scan: [$flop getName] has no second stage"
    }
  }

  # Cut the domain into strips of equal flop count, west to east
  set units [lsort -real -index 0 $units]
  set count [llength $ports]
  set total [llength $flops]
  set strips {}
  set strip {}
  set taken 0
  foreach unit $units {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= [expr {$total * ([llength $strips] + 1) / double($count)}] && [llength $strips] < $count - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  # Give the strips to the scan inputs in their order along the edge
  # With a pin layer, the chain's pins are placed on the south edge under its
  # first and last flip-flops instead.
  if {$pin_layer eq ""} {
    set ports [lsort -real -index 1 [lmap index $ports {list $index [port_x $block "scan_in\[$index\]"]}]]
  }
  foreach strip $strips port $ports {
    set index [lindex $port 0]
    set chain {}
    foreach unit [serpentine_order $strip $band] {
      lappend chain {*}[lindex $unit 2]
    }
    connect_chain $block $index $chain
    if {$pin_layer ne ""} {
      place_chain_pins $block $index $chain $pin_layer
    }
    set first [string map {\\ ""} [[lindex $chain 0] getName]]
    set last [string map {\\ ""} [[lindex $chain end] getName]]
    puts $report [format "%-6s %-5s %6d  %s  %s" $index $clock [llength $chain] $first $last]
    puts "scan: chain $index on $clock, [llength $chain] flip-flops"
  }
  return $total
}

# Place a chain's pins under its ends, and its output buffer at its last flop
proc place_chain_pins {block index chain layer} {
  set first_x [lindex [flop_location [lindex $chain 0]] 0]
  lassign [flop_location [lindex $chain end]] last_x last_y
  set first_x [free_south_slot $block $layer $first_x]
  place_pin -pin_name "scan_in\[$index\]" -layer $layer -location [list $first_x 0] -force_to_die_boundary
  set last_x [free_south_slot $block $layer $last_x]
  place_pin -pin_name "scan_out\[$index\]" -layer $layer -location [list $last_x 0] -force_to_die_boundary
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getInst] setLocation [ord::microns_to_dbu $last_x] [ord::microns_to_dbu $last_y]
    }
  }
}

proc pair_partner {name} {
  regsub {\.meta\$_DFF_P_$} $name {.q$_DFF_P_} partner
  return $partner
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc port_x {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  return [ord::dbu_to_microns [[$term getBBox] xCenter]]
}

# Join one chain from scan_in to scan_out
# SDFH has only QN, so every flip-flop passes on the complement of what it holds.
proc connect_chain {block index chain} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Move the output buffer from the tie cell to the chain
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer NULL
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan: scan_out\[$index\] has no output buffer"
  }
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  remove_unused_tie $tie_net
}

proc remove_unused_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch every domain and check that no flip-flop is left out
proc stitch_scan_chains {chains band pin_layer report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report [format "%-6s %-5s %6s  %s  %s" chain clock length first last]
  set stitched 0
  dict for {clock ports} $chains {
    incr stitched [stitch_domain $block $clock $ports $band $pin_layer $report]
  }
  close $report
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$stitched != $flops} {
    error "scan: $stitched of $flops flip-flops on chains"
  }
  puts "scan: $stitched flip-flops on [llength [concat {*}[dict values $chains]]] chains"
}

# Find the nearest place on the south edge that no pin of the layer takes
# A scan pin dropped under its flop can land on an APB pin, which stops global
# routing (GRT-0080). Slots are two tracks apart, like the floorplan's pins.
proc free_south_slot {block layer x} {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {2 * [ord::dbu_to_microns [$layer_object getPitch]]}]
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        continue
      }
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer && [$box yMin] <= 0} {
          lappend taken [ord::dbu_to_microns [$box xCenter]]
        }
      }
    }
  }
  set base [expr {round($x / $pitch) * $pitch}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$base + $step * $pitch}] [expr {$base - $step * $pitch}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < 1.5 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "scan: no free pin slot on $layer near $x"
}
