# Partition views for the top

# Load one corner
# Each corner is written in a session of its own, since with several corners loaded every view takes the slow
# corner's clock-to-output.
foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(ABSTRACT_ODB)

# Read the constraints without the port drivers
# The top drives the pins itself; a driver in the view would be counted twice.
set ::abstract_view 1
set ::flow_scan_free 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
puts "abstract: wrote $::env(ABSTRACT_LIB)"

# Write the outline view
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "abstract: wrote $::env(ABSTRACT_LEF)"
}
