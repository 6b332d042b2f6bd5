# Layer range of chosen nets

# Hold nets to a layer range
# laypnr's set_net_routing holds a net to a layer range in global and detailed routing, apart from the ways into
# its pins.
proc net_layers {nets bottom top} {
  if {![llength $nets]} {
    return
  }
  set_net_routing -layers $bottom-$top [lmap net $nets {$net getName}]
  puts "net layers: [llength $nets] nets held to $bottom-$top"
}
