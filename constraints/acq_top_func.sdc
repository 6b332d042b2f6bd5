# acq_top functional mode

set constraints_dir [file dirname [file normalize [info script]]]

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fe
create_clock -name clk_fe -period 32.552 [get_ports clk_fe]
set_clock_uncertainty -setup 1.0 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

# Crossings between clk_fe and clk_core
# The clocks are asynchronous. Every path between them ends in a two-flop synchronizer (the FIFO's Gray
# pointers, the resets' release) or is FIFO data held stable from the write pointer's crossing until the read
# pointer passes it, so each path is bound to one clk_core period and its hold check is dropped.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# Test controls
# Hold scan off in this mode. The flow reads this file with flow_scan_free set, so that placement and repair also
# see the shift paths; sign-off always reads it with scan held off.
if {![info exists ::flow_scan_free]} {
  # Keep scan_en and test_mode at 0, as in functional operation
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Neighbouring logic
# A view of the block for the level above leaves the driver out, since that level drives the pins itself.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fe_outside [at_mean_arrival clk_fe]

# Front-end stream on clk_fe
set_input_delay {*}$fe_outside -max 15.0 [get_ports {fe_data[*] fe_valid}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {fe_data[*] fe_valid}]
set_output_delay {*}$fe_outside -max 15.0 [get_ports fe_ready]
set_output_delay {*}$fe_outside -min 0.0 [get_ports fe_ready]

# Pass-through bus on clk_core
set_input_delay {*}$core_outside -max 3.3 [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pt_in_data[*] pt_in_valid}]
set_output_delay {*}$core_outside -max 3.3 [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pt_out_data[*] pt_out_valid}]

# Report port on clk_core
set_input_delay {*}$core_outside -max 4.2 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 4.2 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# Scan ports on clk_core
# The chains are live in this mode too. A partition's chain end leaves it 3.83 ns after the clock and crosses
# about 1.5 mm of the spine, so the tester's side gets 3.0 ns.
set_input_delay {*}$core_outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$core_outside -max 3.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
}

# Resets
# Both resets are asynchronous and reach only their synchronizers in this mode. Bound each to half a clk_core
# cycle and drop its hold check, since its release is retimed by the synchronizer.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_core_n rst_fe_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]

# Bound rst_core_n to the partitions' pins too, which their views leave without a check: each partition
# synchronizes the reset itself and bounds it inside by the same 4.0 ns.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_core_n] -to [get_pins u_part_*/rst_core_n]

# Derates and limits
source [file join $constraints_dir derate.tcl]
source [file join $constraints_dir limits.tcl]
