# Top constraints, functional mode

# core clock
create_clock -name clk -period 741 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low, so that the scan multiplexers select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# scan chains by clock
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 75} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set apb_scan_input [get_ports {scan_in[75]}]
set apb_scan_output [get_ports {scan_out[75]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# operand bus
set operand_inputs [get_ports {op_valid op_stream op_swap op_load[*] op_sel[*] op_data[*]}]
set operand_outputs [get_ports {op_ready op_loaded}]
set_input_delay {*}$core -max 300 $operand_inputs
set_input_delay {*}$core -min 0 $operand_inputs
set_output_delay {*}$core -max 300 $operand_outputs
set_output_delay {*}$core -min 0 $operand_outputs

# write port
set write_inputs [get_ports {wr_valid wr_tile[*] wr_row[*] wr_blk[*] wr_data[*]}]
set write_outputs [get_ports wr_ready]
set_input_delay {*}$core -max 370 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max 370 $write_outputs
set_output_delay {*}$core -min 0 $write_outputs

# results
set result_outputs [get_ports {res_valid res_kind res_data[*]}]
set_output_delay {*}$core -max 330 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan pins carry no data in this mode, because scan_en is low and the chip holds scan_in still and
# ignores scan_out. They stay timed against their chain's clock with 100 ps outside the block, so
# that the 300 um wires from the north tiles to the south edge do not set the stage margins. The
# shift mode gives them 4 ns each way. The APB chain keeps the APB budget.
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 4000 $apb_scan_input
set_input_delay {*}$apb -min 0 $apb_scan_input
set_output_delay {*}$apb -max 4000 $apb_scan_output
set_output_delay {*}$apb -min 0 $apb_scan_output

# clk and pclk are asynchronous. Every path between them ends on the first flip-flop of a two-stage
# synchronizer (request toggle, acknowledge toggle, core reset status) or on a register that loads the
# handshake's held address, data or read data, which stay stable until the synchronized toggle arrives.
# Hold is cut, and the delay is bounded to one core clock period, far inside the synchronizers' two cycles.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 741
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 741
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asynchronous at the pins and reach only the first flip-flop of their own
# domain's synchronizer. Their delay is bounded to one core clock period, and hold is cut.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 741
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 741
set_false_path -hold -from [get_ports presetn]
