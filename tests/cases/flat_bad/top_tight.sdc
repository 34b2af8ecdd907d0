# Small top constraints, clock too fast for the tile chain
create_clock -name clk -period 150 [get_ports clk]
set_input_delay -clock clk 50 [get_ports in]
set_output_delay -clock clk 50 [get_ports out]
