# Top floorplan

# Find the tiles and their size
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "twa_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
  error "floorplan: expected 8 tiles, found $tiles"
}
set tile_master [[ord::get_db] findMaster twa_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
puts "floorplan: tiles of $tile_width x $tile_height um"

# Size the die from the tiles, bands and spine
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set core_width [expr {$west_band + 4 * $tile_width + 3 * $tile_channel + $east_band}]
set core_height [expr {2 * $edge_gap + 2 * $tile_height + $spine_height}]
set die_width [snap [expr {$core_width + 2 * $core_margin}] $site_width]
set die_height [snap [expr {$core_height + 2 * $core_margin}] $row_height]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# Make die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the tiles, pin edges facing the spine
# Tiles 0 to 3 form the north row in R0; tiles 4 to 7 the south row in MX.
set south_y [expr {$core_margin + $edge_gap}]
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_y $spine_top
foreach name $tiles {
  regexp {([0-9]+)\D*$} $name -> index
  set column [expr {$index % 4}]
  set x [expr {$core_margin + $west_band + $column * ($tile_width + $tile_channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep each column's pair sums between its two tiles
# The pair adder reads both tiles' result registers with no register of its
# own in between, so its wires must stay short. A region also fences other
# cells out, so each takes only a slice of the spine at the middle of its
# column, where the tiles' result pins stand.
proc guide_instances {block name test box} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[{*}$test [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: $count cells in $name"
}
proc is_pair_of {column name} {
  set name [string map [list "\\" ""] $name]
  return [expr {[string match u_reduce.* $name] && [string first ".g_pair\[$column\]." $name] > 0}]
}
for {set column 0} {$column < 4} {incr column} {
  set middle [expr {$core_margin + $west_band + $column * ($tile_width + $tile_channel) + $tile_width / 2}]
  set left [expr {$middle - $pair_width / 2}]
  set right [expr {$middle + $pair_width / 2}]
  guide_instances $block pair_$column [list is_pair_of $column] [list $left $spine_bottom $right $spine_top]
}

# Insert taps and end caps, cutting rows around the tiles
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by interface
# Operand and write pins stand on the west edge around the spine, results on the
# east edge, and APB, scan, clocks and resets on the south edge.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set west_low [expr {$spine_middle - $west_pin_span / 2}]
set west_high [expr {$spine_middle + $west_pin_span / 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {op_* wr_*}] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [get_ports {res_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {apb_* scan_* pclk rst_n presetn}] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude top:*

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias apart
# The default via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 pins from M7
define_pdn_grid -name tile -voltage_domains CORE -macro -cells twa_tile -halo $macro_halo
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
pdngen
