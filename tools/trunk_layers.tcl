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

# Route the trunk nets first
# laypnr's detailed_route -first_nets routes the named nets first and lets them give way last. The stock step
# script takes its arguments from DETAILED_ROUTE_ARGS in place of its defaults, so the defaults are repeated.
proc trunk_first {nets} {
  if {![llength $nets]} {
    return
  }
  set names [lmap net $nets {$net getName}]
  set ::env(DETAILED_ROUTE_ARGS) [list -verbose 1 -drc_report_iter_step 5 -first_nets $names]
  puts "clock trunks: [llength $names] nets routed first"
}
