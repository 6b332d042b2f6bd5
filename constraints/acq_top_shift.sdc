# acq_top scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# clk_core and clk_fe
# The tester drives both scan clocks at 25 MHz from one source, so paths between them are timed; chain 0 crosses
# from clk_fe to clk_core through its lockup latch.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_fe -period 40.0 [get_ports clk_fe]
set_clock_uncertainty -setup 1.0 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

# Test controls
# Hold scan_en and test_mode at 1, as the tester does while it shifts
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Neighbouring logic
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# The tester gets a quarter of the 40 ns period on every port.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fe_outside [at_mean_arrival clk_fe]
set core_inputs [get_ports {pt_in_data[*] pt_in_valid rpt_ready scan_in[*]}]
set core_outputs [get_ports {pt_out_data[*] pt_out_valid rpt_data[*] rpt_valid scan_out[*]}]

# Ports on clk_fe
set_input_delay {*}$fe_outside -max 10.0 [get_ports {fe_data[*] fe_valid}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {fe_data[*] fe_valid}]
set_output_delay {*}$fe_outside -max 10.0 [get_ports fe_ready]
set_output_delay {*}$fe_outside -min 0.0 [get_ports fe_ready]

# Ports on clk_core
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Resets
# With test_mode at 1 the synchronizers pass the resets straight to the registers, and the tester drives them
# in step with the scan clocks.
set_input_delay {*}$core_outside -max 10.0 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$fe_outside -max 10.0 [get_ports rst_fe_n]
set_input_delay {*}$fe_outside -min 0.0 [get_ports rst_fe_n]

# Bound rst_core_n to the partitions' pins, which their views leave without a check; each partition times the
# reset against its own registers in its shift-mode sign-off.
set_max_delay 20.0 -from [get_ports rst_core_n] -to [get_pins u_part_*/rst_core_n]

# Derates and limits
source [file join $constraints_dir derate.tcl]
source [file join $constraints_dir limits.tcl]
