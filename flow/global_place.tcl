# After global placement

# Add the spare cells
# They come ahead of the stitch, so that the spare flip-flops join the chains.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  source $::env(PROJECT_FLOW_DIR)/spare_cells.tcl
}

# Stitch the scan chains
source $::env(PROJECT_FLOW_DIR)/scan_stitch.tcl
