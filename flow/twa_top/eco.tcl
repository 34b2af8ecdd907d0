# Top placement repair

# Buffer the asynchronous reset inputs
# Their hold is cut, so hold repair puts no buffer on them, and each meets its
# synchronizer straight from the pin.
# Timing repair sees no timed path through them and took the buffer out
# again, so each is kept.
foreach port $reset_ports {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell $port_buffer -net $net \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]] \
    -filter "direction == input"]]
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
  puts "place: [get_name $buffer] kept on $port"
}

# Buffer registers that drive long wires
buffer_long_register_outputs place $port_buffer $register_wire_limit

# Repair limits and timing
repair_limits $max_utilization
detailed_placement
repair_timing -setup -setup_margin [dict get $setup_margins place] -max_utilization $max_utilization
buffer_long_register_outputs place_repair $port_buffer $register_wire_limit
detailed_placement
