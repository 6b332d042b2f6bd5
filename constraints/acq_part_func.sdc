# acq_part functional mode

set constraints_dir [file dirname [file normalize [info script]]]

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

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
# Every partition port is registered on both sides, so the outside logic gets 4.5 ns of the cycle and the
# partition gets the rest: 8.333 - 4.5 - 0.25 = 3.58 ns from the pin to its register, or from its register to the pin.
source /opt/signoff/sdc.tcl
set outside_ns 4.5
set outside [at_mean_arrival clk_core]

# Segment sums and pass control
set_input_delay {*}$outside -max $outside_ns [get_ports {ss_data[*] ss_addr[*] ss_valid pass_start pass_first pass_last}]
set_input_delay {*}$outside -min 0.0 [get_ports {ss_data[*] ss_addr[*] ss_valid pass_start pass_first pass_last}]

# Configuration
set_input_delay {*}$outside -max $outside_ns [get_ports {cfg_rate_base[*] cfg_rate_step[*] cfg_part_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_rate_base[*] cfg_rate_step[*] cfg_part_id[*]}]

# Records
set_output_delay {*}$outside -max $outside_ns [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cand_data[*] cand_valid}]

# Scan ports
# The chains are live in this mode too (scan_en only selects the multiplexer), so their ends take the same budget.
set_input_delay {*}$outside -max $outside_ns [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_ns [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$outside -max $outside_ns [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
}

# Reset
# rst_core_n is asynchronous and reaches only the reset synchronizer in this mode. Bound it to half a cycle
# and drop its hold check, since its release is retimed by the synchronizer.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Derates and limits
source [file join $constraints_dir derate.tcl]
source [file join $constraints_dir limits.tcl]
