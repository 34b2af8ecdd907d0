# Bad floorplan settings

set block_lefs {}
set macro_halo 0.5
set signal_layers M2-M8
