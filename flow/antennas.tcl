# Antenna repair after global routing

# Keep the repair's buffers of fenced cells in their fences
global_route -start_incremental
source $::env(PROJECT_FLOW_DIR)/fence_buffers.tcl
global_route -end_incremental

# Repair the moved buffers' input wires and the timing
# A buffer moved to an SRAM's pins leaves a longer wire behind it, which can break the slew limit. No buffer is
# moved after this repair.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair with a margin
# Wires lengthen between global and detailed routing, so the diodes aim 30% below the allowed ratios.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
source $::env(PROJECT_FLOW_DIR)/fence_diodes.tcl
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Keep the guides of the repaired nets
write_guides $::env(RESULTS_DIR)/route.guide

# Report timing and congestion at global route
puts "global route: timing on global routes"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
