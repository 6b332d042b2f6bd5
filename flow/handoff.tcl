# Netlists and parasitics for the hand-off

read_db $::env(HANDOFF_ODB)

# Write the netlists
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST_SUPPLIES)
puts "handoff: wrote $::env(HANDOFF_NETLIST) and $::env(HANDOFF_NETLIST_SUPPLIES)"

# Take the cut resistances of the technology LEF
# Sign-off extracts with the LEF's values, so the hand-off does too.
source [file join [file dirname [info script]] cut_resistances.tcl]
lef_cut_resistances $::env(TECH_LEF)

# Extract the routed wires
# The platform has one rule file with one corner, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
