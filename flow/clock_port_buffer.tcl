# Clock buffer at the clock pin

# The router ran the partition's clock from its Metal5 pin 128 um down the die's edge on Metal4 at the default
# width, as a taper of the pin, before it turned towards the root of the tree in the middle (run part-13). A buffer
# right beside the pin keeps the pin's own net a few micrometres long and starts the trunk at the buffer's output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$die xMin] + 10 * $dbu), [$die xMax] - 10 * $dbu)}]
    set y [expr {min(max($y, [$die yMin] + 10 * $dbu), [$die yMax] - 10 * $dbu)}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(CLOCK_PORT_BUFFER) -buffer_name clock_port_buffer \
      -net_name clock_port_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr added
  }
}
if {!$added} {
  error "clock port buffer: no clock port found"
}
puts "clock port buffer: $added $::env(CLOCK_PORT_BUFFER) cells beside the clock pins"
detailed_placement
estimate_parasitics -placement
