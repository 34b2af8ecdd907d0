# Routed wires and extracted parasitics of a level

source [file join $::env(FLOW_DIR) lib common.tcl]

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
