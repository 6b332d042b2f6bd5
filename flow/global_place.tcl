# After global placement

# Add the spare cells
# They come ahead of the reset tree and the stitch, so that the spare flip-flops join the tree and the chains.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  source $::env(PROJECT_FLOW_DIR)/spare_cells.tcl
}

# Build the core reset's buffer tree
if {[info exists ::env(RESET_TREE_BUFFERS)]} {
  source $::env(PROJECT_FLOW_DIR)/reset_tree.tcl
}

# Stitch the scan chains
source $::env(PROJECT_FLOW_DIR)/scan_stitch.tcl
