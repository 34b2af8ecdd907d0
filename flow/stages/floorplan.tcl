# Floorplan stage

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_views SS
read_verilog $::env(NETLIST)
link_design $design
read_timing $::env(SDC)

source [file join $::env(FLOW_DIR) $::env(LEVEL) floorplan.tcl]

# Report the fill of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set summary [format "core %.1f um2, macros %.1f um2, cells and taps %.1f um2, utilization %.1f%%" \
  $core_area $macro_area $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set file [open [report_path floorplan.txt] w]
puts $file $summary
close $file
puts "floorplan: $summary"

write_db [stage_path floorplan.odb]
finish_stage floorplan
