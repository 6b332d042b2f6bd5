# acq_top global routing resources

source $::env(PROJECT_FLOW_DIR)/global_route.tcl
source $::env(PROJECT_FLOW_DIR)/acq_top/partition_antennas.tcl
