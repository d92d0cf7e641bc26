# per-net routing layers, which the router and the repairs keep to and
# which nets behind new buffers take over
proc set_net_layer_range {nets bottom top} {
  set_net_routing -layers $bottom-$top [get_nets [lmap net $nets {$net getName}]]
}
