# Tile constraints, functional mode

# core clock
create_clock -name clk -period 741 [get_ports clk]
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

# Hold scan_en low, so that the scan multiplexers select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# port groups
set reset_inputs [get_ports {rst rst_wr}]
set operand_inputs [get_ports {op_stream op_swap op_data[*]}]
set load_inputs [get_ports {ld_valid ld_kind ld_sel[*]}]
set write_inputs [get_ports {wr_valid wr_first wr_close wr_row[*] wr_blk[*] wr_data[*]}]
set result_outputs [get_ports {res_valid res_data[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every input comes from a spine register of the top with no logic after it, and lands on a tile input
# register. 250 ps is the spine register's clock-to-output (about 100 ps at SS into a loaded net) and
# up to 150 ps of repeated top wiring to the tile's pin. rst and rst_wr are synchronous and pipelined alike.
foreach group [list $reset_inputs $operand_inputs $load_inputs $write_inputs] {
  set_input_delay {*}$core -max 250 $group
  set_input_delay {*}$core -min 0 $group
}

# Results leave from the tile output registers. 300 ps is left to the top for its wiring and for the
# logic ahead of its capturing register.
set_output_delay {*}$core -max 300 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# The scan pins reach the tile across the top without a register. They are quiet in this mode, and
# 450 ps leaves the rest of the cycle to the top's wiring.
set_input_delay {*}$core -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
