# ECO logic synthesis script

set top $::env(SYNTH_TOP)
puts "eco logic: $top"

# Read the kit and the logic
read_liberty $::env(SYNTH_LIBERTY)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Map for area with the flow's cells
# The logic has no registers and no clock, so nothing is timed here; the ECO repairs its paths on the layout.
set_design_rules -same_polarity
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)
synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist
write_netlist $::env(SYNTH_NETLIST)
report_cell_usage
puts "eco logic: wrote $::env(SYNTH_NETLIST)"
