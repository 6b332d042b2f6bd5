# Layer range of the clock trunks

# Give each trunk net its routing layers
# laypnr's set_net_routing holds a net to a layer range in global and detailed routing, apart from the ways into
# its pins, and hands the range on to nets behind buffers that a repair inserts.
proc trunk_layers {nets bottom top} {
  if {![llength $nets]} {
    return
  }
  set_net_routing -layers $bottom-$top [lmap net $nets {$net getName}]
  puts "clock trunks: [llength $nets] nets held to $bottom-$top"
}
