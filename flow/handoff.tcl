# Netlists and parasitics for the hand-off

read_db $::env(HANDOFF_ODB)

# Write the netlists
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST_SUPPLIES)
puts "handoff: wrote $::env(HANDOFF_NETLIST) and $::env(HANDOFF_NETLIST_SUPPLIES)"

# Take the cut resistances of the technology LEF
# The saved database carries the platform's 2 ohms a via, a tenth of the LEF's 20 ohms a cut. Sign-off extracts
# with the LEF's values, so the hand-off does too.
set tech [ord::get_db_tech]
set layer ""
set cuts 0
set channel [open $::env(TECH_LEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "handoff: $layer $ohms ohms a cut"
    incr cuts
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $channel
if {$cuts == 0} {
  error "handoff: no cut resistance in $::env(TECH_LEF)"
}

# Extract the routed wires
# The platform has one rule file with one corner, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
