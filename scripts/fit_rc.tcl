# Extracted parasitics, routed and estimated wires of a level

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

set level $::env(LEVEL)
set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
if {![file exists $database]} {
  puts "fit_rc: missing $database"
  exit 1
}
if {![file exists $rcx_rules]} {
  puts "fit_rc: missing extraction rules $rcx_rules"
  exit 1
}
file mkdir $out_dir
read_views SS
read_db $database

# Extract the routed wires
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $out_dir $level.spef]
write_spef $spef
puts "fit_rc: wrote $spef"

# Measure wire length by net and layer
set wires [file join $out_dir $level.wires.txt]
report_wire_length -net * -detailed_route -verbose -file $wires
puts "fit_rc: wrote $wires"

# Measure the estimate's wire length by net and layer
# Each layer up to the top routing layer is priced at 1 fF/um in turn and the
# others at none, so a net's estimated wire capacitance is its length there.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
  if {[$layer getName] eq $route_top_layer} {
    break
  }
}
set sta_nets [get_nets *]
set lengths [dict create]
foreach probe $routing_layers {
  foreach layer $routing_layers {
    set_layer_rc -layer $layer -resistance 0 -capacitance [expr {$layer eq $probe ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing
  foreach net $sta_nets {
    dict lappend lengths [get_full_name $net] \
      [format %.3f [expr {[$net wire_capacitance [sta::cmd_corner] max] * 1e15}]]
  }
  puts "fit_rc: estimated lengths on $probe"
}
set estimates [file join $out_dir $level.estimates.txt]
set channel [open $estimates w]
puts $channel [join [concat net $routing_layers] \t]
dict for {name values} $lengths {
  puts $channel [join [concat [list $name] $values] \t]
}
close $channel
puts "fit_rc: wrote $estimates, [dict size $lengths] nets"

# Count vias by net and cut layer
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cuts [$layer getName]
  }
}
set block [ord::get_db_block]
set decoder [odb::dbWireDecoder]
set vias [file join $out_dir $level.vias.txt]
set channel [open $vias w]
puts $channel [join [concat net type $cuts] \t]
set counted 0
foreach net [$block getNets] {
  set type [$net getSigType]
  set wire [$net getWire]
  if {$type ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  set count [dict create {*}[concat {*}[lmap cut $cuts {list $cut 0}]]]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set bottom [[$decoder getTechVia] getBottomLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set bottom [[$decoder getVia] getBottomLayer]
    } else {
      continue
    }
    dict incr count [[$bottom getUpperLayer] getName]
  }
  puts $channel [join [concat [list [$net getName] $type] [dict values $count]] \t]
  incr counted
}
close $channel
puts "fit_rc: wrote $vias, $counted routed nets"
