# Before detailed routing

# Route the clock trunks first
# The router drew parts of the top's trunks at the default width, up to 7.7 um beside a partition's clock buffer in
# the pass-through corridor, where data wires had taken the room for the double width and spacing (run top-26).
# Routed first, the trunks take their tracks before the data nets.
if {[info exists ::env(CLOCK_TRUNKS_FIRST)]} {
  source $::env(PROJECT_FLOW_DIR)/clock_trunks.tcl
  source $::env(TRUNK_LAYERS_TCL)
  trunk_first $trunks
}
