# Layers of every global route. With M7 as its top layer the router takes each slice's outline as
# closed on every layer, so no net could cross a slice: M8 is made the top layer with no capacity,
# which opens M7 over the slices and keeps every wire on M7 or below. Clock nets stay on M4 and above.
# The router counts every net of the clock network as a clock net, the north region's leaf nets too,
# and with M6 and M7 alone those overflowed the region, so the distribution gets its layers from its
# own guides (clock_guides.tcl).
proc global_route_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M8 1.0
}
