# Net layer ranges by the router's own command

# Keep nets on a range of layers, on the global and the detailed routes
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
