# ECO on the routed database

# Keep to the flow's cells
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Time the routed design on extracted wires
# Repairs before routing judge estimated wires; round the SRAM stack the routed ones run longer.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $eco_spef
read_spef $eco_spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repair slew, capacitance and hold on the routed wires
# The touched nets lose their wires at the end of the incremental session and are routed again in detail.
global_route -start_incremental

# Delay the asynchronous inputs that ECO_DELAY_PORTS names
# The flow times only the functional mode, where these resets have no hold check; in scan shift they reach
# registers straight through the synchronizers' bypass, and a delay cell behind the port gives them removal time.
if {[info exists ::env(ECO_DELAY_PORTS)]} {
  foreach port $::env(ECO_DELAY_PORTS) {
    # Go behind the port's own buffer, which stays the cell at the pin
    set delayed_net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$delayed_net getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set delayed_net [[[$iterm getInst] findITerm X] getNet]
      }
    }
    insert_buffer -net [$delayed_net getName] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name port_delay \
      -net_name port_delay_net
    puts "eco: delay cell on [$delayed_net getName] behind $port"
  }
}

# Delay the data into the pins that ECO_DELAY_PINS names
# Scan shift times the clk_fe to clk_core crossings for hold, which the functional mode, the flow's, leaves out;
# a delay cell in front of each first synchronizer stage gives them the hold that the tester's common clock needs.
if {[info exists ::env(ECO_DELAY_PINS)]} {
  foreach pin [get_pins $::env(ECO_DELAY_PINS)] {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name sync_delay -net_name sync_delay_net
  }
  puts "eco: delay cells in front of [llength [get_pins $::env(ECO_DELAY_PINS)]] pins"
}

# Repair hold and the last setup misses
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.05
detailed_placement

# Move the hold buffers of SRAM pins into the pin channels, then repair the wires into the channels
# Outside its channel a hold buffer of an SRAM pin drives a wire round the SRAM stack. Once it stands at the pin,
# the wire to it needs a strong driver, which the design repair gives; nothing is moved after that repair.
source $::env(PROJECT_FLOW_DIR)/fence_buffers.tcl
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# Protect the SRAM pins against antennas
# Long TopMetal1 wires over the SRAMs end on their pins; each diode goes next to its pin, inside the channel.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
source $::env(PROJECT_FLOW_DIR)/fence_diodes.tcl
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas

# Report the result on fresh extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_spef
read_spef $eco_spef
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
