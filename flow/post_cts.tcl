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
