# Tile constraints, scan shift mode

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Hold scan_en high, so that every flip-flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The top gives every port 4 ns at its own pins, and up to 1 ns more is allowed for the top's wiring
# and buffers between its pins or registers and the tile.
set inputs [get_ports {rst rst_wr op_stream op_swap op_data[*] ld_valid ld_kind ld_sel[*] wr_valid wr_first wr_close wr_row[*] wr_blk[*] wr_data[*] scan_in[*]}]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {res_valid res_data[*] scan_out[*]}]
set_output_delay {*}$core -max 5000 $outputs
set_output_delay {*}$core -min 0 $outputs
