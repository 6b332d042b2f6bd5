# Block views of a level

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
if {$::env(ABSTRACT_STAGE) eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cut_resistances.tcl]
lef_cut_resistances $::env(TECH_LEF)

# Time the routed partition on extracted wires with its built tree
# A placed one has ideal clocks and estimated wires, enough for the top's first floorplans.
if {$::env(ABSTRACT_STAGE) eq "routed"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef_path [file rootname $::env(ABSTRACT_LIB)].spef
  write_spef $spef_path
  read_spef $spef_path
} else {
  estimate_parasitics -placement
}

# Leave the asynchronous resets out of the view
# The partition bounds rst_core_n inside by its own constraints, and the top bounds it up to the partition's pin.
# A check on the pin in the view would stand unclocked at the top, where the reset has no input delay. The top's
# view leaves out rst_core_n and rst_fe_n alike, since each reaches only its own synchronizers.
set_false_path -from [get_ports {rst_*_n}]

# Write the timing view
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
puts "abstract: wrote $::env(ABSTRACT_LIB)"

# Write the outline view
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "abstract: wrote $::env(ABSTRACT_LEF)"
}
