# Synthesis script

set top $::env(SYNTH_TOP)
puts "synth: $top"

# Read the kit
# The first Liberty sets the units, so the standard cells come before the macros.
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Read the design
# Macros and hardened blocks are black boxes, known by their Liberty alone.
foreach folder $::env(SYNTH_INCLUDE_DIRS) {
  read_rtl -include $folder
}
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Keep registers by name
# Sign-off compares the netlist with the RTL register by register, so constant and equal registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Restrict the cells
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Read the constraints
# The flow's variant of the functional SDC leaves scan_en and test_mode free, as placement sees them.
set ::flow_scan_free 1
set sdc_dirs {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_dirs -read_dir $folder
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# Map
synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist
write_netlist $::env(SYNTH_NETLIST)

# Report
report_cell_usage
report_checks -path_count 5
puts "synth: wrote $::env(SYNTH_NETLIST)"
