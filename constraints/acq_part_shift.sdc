# acq_part scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# clk_core
# The tester drives the scan clock at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Test controls
# Hold scan_en and test_mode at 1, as the tester does while it shifts
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Neighbouring logic
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# The tester gets a quarter of the 40 ns period on every port.
source /opt/signoff/sdc.tcl
set outside_ns 10.0
set outside [at_mean_arrival clk_core]
set inputs [get_ports {ss_data[*] ss_addr[*] ss_valid pass_start pass_first pass_last
                       cfg_rate_base[*] cfg_rate_step[*] cfg_part_id[*] scan_in[*]}]
set outputs [get_ports {cand_data[*] cand_valid scan_out[*]}]

# Scan chains and functional ports
set_input_delay {*}$outside -max $outside_ns $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $outside_ns $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Reset
# With test_mode at 1 the synchronizer passes rst_core_n straight to every register, and the tester drives it
# in step with the scan clock, so it takes the same budget as the other ports.
set_input_delay {*}$outside -max $outside_ns [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# Derates and limits
source [file join $constraints_dir derate.tcl]
source [file join $constraints_dir limits.tcl]
