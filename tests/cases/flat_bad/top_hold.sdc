# Small top constraints, hold uncertainty above every hold slack
create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -hold 60 [get_clocks clk]
set_input_delay -clock clk 50 [get_ports in]
set_output_delay -clock clk 50 [get_ports out]
