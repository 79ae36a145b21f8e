# Net layer ranges for the router

# Keep each listed net to the layer range as far as the routers can. Pin access may leave it.
proc route_nets_on_layers {nets layers} {
  if {[llength $nets] == 0} {
    return 0
  }
  set found [get_nets $nets]
  if {[llength $found] != [llength $nets]} {
    error "[llength $nets] nets asked for $layers, [llength $found] found"
  }
  set_net_routing -layers $layers $found
  return [llength $found]
}
