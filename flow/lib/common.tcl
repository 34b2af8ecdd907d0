# Shared layout procedures

source [file join $::env(TECH_DIR) tech.tcl]
set rcx_rules [file join [file dirname $rc_file] rcx_patterns.rules]

# Fillers of each threshold voltage
# LVT and SLVT cells need fillers of their own implant beside them.
set fill_masters [concat $fill_cells [string map {_75t_R _75t_L} $fill_cells] \
  [string map {_75t_R _75t_SL} $fill_cells]]

# Estimate wires with the layer table fitted to the routed tile's extraction
set rc_file [file join $::env(FLOW_DIR) tech rc_fit.tcl]
set stage_start [clock milliseconds]

proc stage_path {name} {
  return [file join $::env(BUILD_DIR) $name]
}

proc report_path {name} {
  file mkdir [file join $::env(BUILD_DIR) reports]
  return [file normalize [file join $::env(BUILD_DIR) reports $name]]
}

# Read technology, cell and block views
proc read_views {corner} {
  global tech_lef cell_lefs macro_lefs macro_libs block_lefs block_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  global cell_libs_$corner
  foreach lib [concat [set cell_libs_$corner] $macro_libs] {
    read_liberty $lib
  }
  foreach lib [dict get $block_libs $corner] {
    read_liberty $lib
  }
}

# Read views with a slow and a fast corner
# Repair after the tree and the slack reports need both: setup binds at SS and
# hold at FF.
proc read_corner_views {corners} {
  global tech_lef cell_lefs macro_lefs macro_libs block_lefs block_libs
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    global cell_libs_$corner
    foreach lib [concat [set cell_libs_$corner] $macro_libs [dict get $block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Load the constraints and the wire model
proc read_timing {sdc} {
  global rc_file repair_dont_use_cells
  read_sdc $sdc
  source $rc_file
  set_dont_use $repair_dont_use_cells
  if {[info exists ::env(REPAIR_AIM)]} {
    source $::env(REPAIR_AIM)
  }
}

# Read the constraints again on the present wires
# Port delays count from the register whose clock arrives nearest the mean,
# which the constraints pick when they are read. A new tree or new wires move
# the mean, so each stage reads them again once its wires are estimated or
# extracted, as sign-off does on its own parasitics.
proc time_ports {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Write setup timing at the loaded corner
proc report_setup {prefix} {
  set file [report_path $prefix.timing.txt]
  tee -quiet -file $file {report_worst_slack -max -digits 1}
  tee -quiet -append -file $file {report_tns -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay max -group_path_count 20 \
    -sort_by_slack -format end -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay max -group_path_count 5 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -quiet -file [report_path $prefix.area.txt] {report_design_area}
  tee -quiet -append -file [report_path $prefix.area.txt] {report_cell_usage -verbose}
  puts [format "%s: worst slack %.1f, tns %.1f" $prefix [worst_slack -max] [total_negative_slack -max]]
}

# Buffer the inputs that meet logic
# Every port that switches needs a buffer of its own. Inputs into registers,
# buffers, clock gates and blocks have one already.
proc buffer_logic_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(SDFH|DFF|BUF|ICG)} [$master getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -buffer_name input_buffer_$count -net_name input_buffer_$count
      incr count
    }
  }
  puts "place: $count inputs buffered"
}

# Buffer the outputs of flip-flops whose wire spans more than limit microns
# The buffer stands at the flip-flop's output pin and drives every load of the
# net, so the flip-flop sees one short wire. Timing repair would take such a
# buffer out again where it costs a little delay, so each is kept. Setup
# repair rebuilds logic and places the new gates where their other pins are,
# which can give a flip-flop a long wire again, so each stage that repairs
# timing before routing calls this after its repair.
proc buffer_long_register_outputs {stage buffer_cell limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      foreach term [$net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$span > $limit} {
        lassign [$iterm getAvgXY] found x y
        lappend nets [list [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  set count 0
  foreach entry $nets {
    lassign $entry name x y
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -location [list $x $y] \
      -buffer_name ${stage}_register_wire_$count -net_name ${stage}_register_wire_$count]
    set_dont_touch $buffer
    incr count
  }
  puts "$stage: $count flip-flop outputs over $limit um buffered"
}

# Repair slew and load limits, the scan enable's net too
# The constraints hold scan_en at 0, so that repair sees no slew on its net.
# The case analysis is lifted for the limits alone. The margins leave room for
# the routes, which no repair after the tree sees.
proc repair_limits {max_utilization} {
  global scan_enable_port
  unset_dont_touch [get_nets [buffer_tree_nets $scan_enable_port]]
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin 20 -cap_margin 20 -max_utilization $max_utilization
  set_case_analysis 0 [get_ports $scan_enable_port]

  # Keep the enable's buffer tree
  # Timing repair sees a constant there and took the buffers out again, which
  # left a 390 um net of 32 SE pins with 1.6 ns of slew at the top.
  set nets [buffer_tree_nets $scan_enable_port]
  set_dont_touch [get_nets $nets]
  puts "repair: [llength $nets] nets of the $scan_enable_port tree kept"
}

# Find the nets of a port's buffer tree
proc buffer_tree_nets {port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Write setup and hold slack at each loaded corner
# One line a check and corner, in ps, for scripts that compare stages.
proc report_slack {stage corners} {
  set file [open [report_path $stage.slack.txt] w]
  puts $file "stage\tcorner\tcheck\tworst_ps\ttns_ps"
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set worst [worst_slack -$side -corner $corner]
      set tns [total_negative_slack -$side -corner $corner]
      puts $file [format "%s\t%s\t%s\t%.1f\t%.1f" $stage $corner $check $worst $tns]
      puts [format "%s: %s %s worst slack %.1f, tns %.1f" $stage $corner $check $worst $tns]
    }
  }
  close $file
}

# Record the wall time of a stage
proc finish_stage {name} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set file [open [report_path runtime.txt] a]
  puts $file [format "%-12s %8.1f s" $name $seconds]
  close $file
  puts [format "%s: %.1f s" $name $seconds]
}

# Write the worst slew on the reset and scan-enable nets
# The scan enable's case analysis is lifted, as sign-off's electrical check
# sees it in every mode.
proc report_control_slews {stage ports limit} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  set file [open [report_path $stage.control.txt] w]
  puts $file "port\tpins\tworst_ps\tover_${limit}_ps\tworst_pin"
  set total_over 0
  foreach port $ports {
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    foreach net [buffer_tree_nets $port] {
      foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        incr count
        if {$slew > $limit} {
          incr over
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts $file [format "%s\t%d\t%.1f\t%d\t%s" $port $count $worst $over $worst_pin]
    puts [format "%s: %s worst slew %.1f ps at %s, %d of %d pins over %s ps" \
      $stage $port $worst $worst_pin $over $count $limit]
    incr total_over $over
  }
  close $file
  set_case_analysis 0 [get_ports $scan_enable_port]
  return $total_over
}
