# Tile floorplan

# Make die, rows and tracks
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros by master
set block [ord::get_db_block]
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set weight_srams [macros_of $block fakeram_256x128]
set scale_srams [macros_of $block fakeram7_256x32]
if {[llength $weight_srams] != 4 || [llength $scale_srams] != 2} {
  error "floorplan: expected 4 weight and 2 scale SRAMs, found $weight_srams $scale_srams"
}
puts "floorplan: weight SRAMs $weight_srams, scale SRAMs $scale_srams"
set weight_master [[ord::get_db] findMaster fakeram_256x128]
set weight_width [ord::dbu_to_microns [$weight_master getWidth]]
set weight_height [ord::dbu_to_microns [$weight_master getHeight]]
set scale_master [[ord::get_db] findMaster fakeram7_256x32]
set scale_width [ord::dbu_to_microns [$scale_master getWidth]]
set scale_height [ord::dbu_to_microns [$scale_master getHeight]]

# Split the free width between the two weight channels
set free_width [expr {$core_right - $core_margin - 4 * $weight_width - 2 * $scale_width}]
set weight_channel [expr {($free_width - $scale_channel) / 2}]
if {$weight_channel < $scale_channel} {
  error "floorplan: weight channel of $weight_channel um is too narrow"
}

# Place SRAM pairs against the outer edge, pins facing
# Pin edges are on the left in R0, so the left macro of each pair is mirrored.
set x $core_margin
set macro_y [expr {$core_top - $weight_height}]
foreach {left right} $weight_srams {
  place_macro -macro_name $left -location [list $x $macro_y] -orientation MY
  set x [expr {$x + $weight_width + $weight_channel}]
  place_macro -macro_name $right -location [list $x $macro_y] -orientation R0
  set x [expr {$x + $weight_width}]
}
set scale_y [expr {$core_top - $scale_height}]
foreach {left right} $scale_srams {
  place_macro -macro_name $left -location [list $x $scale_y] -orientation MY
  set x [expr {$x + $scale_width + $scale_channel}]
  place_macro -macro_name $right -location [list $x $scale_y] -orientation R0
}
foreach name [concat $weight_srams $scale_srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Insert taps and end caps, cutting rows inside the halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place every signal pin on the spine edge
# The spine edge is horizontal, so pins go on the vertical layer M5.
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] \
  -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Feed each row end and SRAM side from a strap pair just inside it
# Rows end at the SRAM halos wherever the regular pitch falls, and the SRAM
# clock buffers stand at those ends. Without these pairs a rail end could lie
# 5 um of thin rail from its nearest via.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set end_inset [expr {3 * $site_width}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# Find the row ends and SRAM sides
set left_ends {}
set right_ends {}
set outlines {}
foreach row [$block getRows] {
  lappend outlines [$row getBBox]
}
foreach name [concat $weight_srams $scale_srams] {
  lappend outlines [[$block findInst $name] getBBox]
}
foreach box $outlines {
  lappend left_ends [ord::dbu_to_microns [$box xMin]]
  lappend right_ends [ord::dbu_to_microns [$box xMax]]
}
set pair_starts {}
foreach x [lsort -real -unique $left_ends] {
  lappend pair_starts [expr {$x + $end_inset}]
}
foreach x [lsort -real -unique $right_ends] {
  lappend pair_starts [expr {$x - $end_inset - $pair_width}]
}

# Add the pairs ahead of the regular straps
# A regular strap too close to a pair is then left out, not the pair.
foreach x $pair_starts {
  set offset [format %.3f [expr {$x + $strap_width / 2 - $core_margin}]]
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $offset -number_of_straps 1
}
puts "floorplan: [llength $pair_starts] strap pairs at row ends and SRAM sides"

# Add the regular straps and the vias
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs on M4 and M5
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
