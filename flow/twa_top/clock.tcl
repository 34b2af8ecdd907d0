# Top clock settings

# Estimate clock wires on M5
# The platform's clock wire figure is about 2.5 times the resistance of M5,
# where the tree will be routed.
set_wire_rc -clock -layer M5

# Clock the tiles early by their own insertion delay until the tree is built
# The tree reaches each tile's clock pin earlier by that tile's insertion
# delay. With ideal clocks the tiles' outputs looked about 200 ps late and
# their inputs as much early, so placement mended the wrong paths and the
# inputs into the tiles first failed after the tree.
source [file join $::env(FLOW_DIR) lib clock.tcl]
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == twa_tile"] -filter "name == clk"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency $tile_clock_pins
} else {
  set_clock_latency [expr {-[dict get [block_insertions SS] twa_tile]}] $tile_clock_pins
}
