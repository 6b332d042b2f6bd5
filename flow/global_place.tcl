# After global placement

# Stitch the scan chains
source $::env(PROJECT_FLOW_DIR)/scan_stitch.tcl
