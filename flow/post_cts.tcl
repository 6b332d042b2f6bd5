# After the clock tree

# Read the constraints again
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree as built
puts "post cts: tree as built"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Size the root of each tree
# The cells from a clock port to the tree's first branch drive the longest wires of the tree, and every sink waits
# on them; the builder sized them for balance alone (at the top, sg13g2_inv_4, inv_4 and inv_2 over 861, 935 and
# 261 um, run top-45). Each takes the strongest cell of its kind.
if {[info exists ::env(CLOCK_ROOT_CELLS)]} {
  source $::env(PROJECT_FLOW_DIR)/clock_root.tcl
}

# Balance the clocks that scan shift times together
if {[info exists ::env(BALANCE_CLOCKS)]} {
  source $::env(PROJECT_FLOW_DIR)/balance_clocks.tcl
}

# Delay the partitions' clock
if {[info exists ::env(PARTITION_CLOCK_DELAY)]} {
  source $::env(PROJECT_FLOW_DIR)/partition_clock_delay.tcl
}

# Buffer the clock pins
if {[info exists ::env(CLOCK_PORT_BUFFER)]} {
  source $::env(PROJECT_FLOW_DIR)/clock_port_buffer.tcl
}

# Split the pass-through's long spans
if {[info exists ::env(PASS_THROUGH_SPAN_UM)]} {
  source $::env(PROJECT_FLOW_DIR)/pass_through_repeaters.tcl
}

# Delay the SRAM clocks
if {[info exists ::env(SRAM_CLOCK_DELAY)]} {
  source $::env(PROJECT_FLOW_DIR)/sram_clock_delay.tcl
}

# Keep the leaf buffers of fenced cells in their fences
source $::env(PROJECT_FLOW_DIR)/fence_buffers.tcl
estimate_parasitics -placement

# Buffer the inputs that meet logic
# Scan stitching can leave a scan input wired straight to its first flip-flop.
source $::env(PROJECT_FLOW_DIR)/port_buffers.tcl

# Give the trunk wires room at their cells
# Each cell with a pin on a trunk net keeps free sites on both sides, where the trunk's wide via stacks and the
# neighbours' pins would otherwise crowd, and where the router narrowed trunks beside the partitions (run top-45).
# A cell whose trunk pin lies under a column of supply vias steps aside.
if {[info exists ::env(TRUNK_PADDING_SITES)]} {
  source $::env(PROJECT_FLOW_DIR)/clock_trunks.tcl
  source $::env(PROJECT_FLOW_DIR)/trunk_room.tcl
  set padded [lsort -unique [lmap entry [trunk_room_pins $trunks] {[lindex $entry 0] getName}]]
  set_placement_padding -instances [get_cells $padded] -left $::env(TRUNK_PADDING_SITES) \
    -right $::env(TRUNK_PADDING_SITES)
  puts "post cts: [llength $padded] cells on trunk nets padded by $::env(TRUNK_PADDING_SITES) sites a side"
  puts "post cts: [trunk_room_clear [ord::get_db_block] $trunks] trunk cells moved off supply via columns"
  detailed_placement
  estimate_parasitics -placement
}

# Repair setup and hold
# Hold delay goes mainly onto the SRAM inputs, which ask up to 1.4 ns of hold at the slow corner. Its buffers for
# an SRAM's pins then go into the SRAM's pin channel beside them.
repair_timing_helper
detailed_placement
source $::env(PROJECT_FLOW_DIR)/fence_buffers.tcl
estimate_parasitics -placement

# Repair again what the moves changed
repair_timing_helper
detailed_placement
if {[info exists ::env(TRUNK_PADDING_SITES)]} {
  puts "post cts: [trunk_room_clear [ord::get_db_block] [clock_trunk_nets [ord::get_db_block]]] trunk cells moved off supply via columns after repair"
  detailed_placement
}
source $::env(PROJECT_FLOW_DIR)/fence_buffers.tcl
check_placement -verbose
estimate_parasitics -placement

# Give the trunks their wide rule
source $::env(PROJECT_FLOW_DIR)/clock_trunks.tcl

# Report timing after repair
puts "post cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
