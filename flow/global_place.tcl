# After global placement

# Build the core reset's buffer tree
if {[info exists ::env(RESET_TREE_BUFFERS)]} {
  source $::env(PROJECT_FLOW_DIR)/reset_tree.tcl
}

# Stitch the scan chains
source $::env(PROJECT_FLOW_DIR)/scan_stitch.tcl
