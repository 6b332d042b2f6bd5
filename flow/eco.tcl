# ECO on the routed database

# Keep to the flow's cells
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Take the cut resistances of the technology LEF
source $::env(PROJECT_FLOW_DIR)/cut_resistances.tcl
lef_cut_resistances $::env(TECH_LEF)

# Time the routed design on extracted wires
# Repairs before routing judge estimated wires, which the routed ones can exceed where they detour.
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

# Delay the inputs that ECO_DELAY_PORTS names
# The flow times only the functional mode. In scan shift the resets reach registers straight through the
# synchronizers' bypass, and a chain's scan input meets its first flip-flop under the shift mode's hold check; a
# delay cell behind the port gives them removal or hold time.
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
set eco_setup_margin 0.05

# Place the port budgets at the routed clock arrivals where the level above judges them again
# The constraints were last read after the tree, so their reference register for the mean clock arrival can sit
# later or earlier than the routed one that sign-off picks. ECO_SETUP_MARGIN is the margin for that level's view.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
  report_worst_slack -max
}
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement

# Buffer again the inputs whose buffer a setup repair took out
# The repairs since placement may remove a port's buffer; rpt_ready then met its logic bare at sign-off (run
# top-26).
source $::env(PROJECT_FLOW_DIR)/port_buffers.tcl

# Move the hold buffers of SRAM pins into the pin channels, then repair the wires into the channels
# The legalizer leaves a hold buffer of an SRAM pin outside the pin channel's fence, up to the channel's length
# from its pin. Once it stands at the pin, the wire to it needs a strong driver, which the design repair gives;
# nothing is moved after that repair. Its margins are the flow's, which sign-off's slew at the slow corner's
# maximum wire resistance needs: with 10% two scan inputs were left at 0.96 ns against 0.9 (run top-17).
source $::env(PROJECT_FLOW_DIR)/fence_buffers.tcl
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# Protect the SRAM pins against antennas
# Long wires up the pin channels end on the SRAM pins; each diode goes next to its pin, inside the channel.
proc eco_antennas {} {
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 10
  source $::env(PROJECT_FLOW_DIR)/fence_diodes.tcl
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  check_antennas
}
eco_antennas

# Count what the extracted wires still miss
# Data slew counts against a limit 15% tighter than the project's, since sign-off still reads up to 12% more on
# long wires than this extraction (run top-22: 0.81 ns here against 0.908 ns). The limits are set back after.
source $::env(PROJECT_ROOT)/constraints/limits.tcl
set ::eco_data_transition $data_transition_ns
proc eco_misses {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set_max_transition [expr {0.85 * $::eco_data_transition}] [current_design]
  set slew [sta::max_slew_violation_count]
  set_max_transition $::eco_data_transition [current_design]
  set capacitance [sta::max_capacitance_violation_count]
  set hold [expr {[sta::worst_slack_cmd min] < 0.0}]
  puts "eco: $slew slew pins over 85% of the limit, $capacitance capacitance misses, hold [expr {$hold ? "missed" : "met"}]"
  return [expr {$slew + $capacitance + $hold}]
}

# Repair again until the extracted wires pass
# A buffer that a repair adds is routed only afterwards, and its new wires can miss a limit in turn (run top-19:
# a repair buffer's input wire at 0.98 ns). A round that mends nothing ends the repair.
set misses [eco_misses $eco_spef]
for {set round 1} {$round <= 3 && $misses > 0} {incr round} {
  puts "eco: repair round $round"
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  eco_antennas
  set previous $misses
  set misses [eco_misses $eco_spef]
  if {$misses >= $previous} {
    break
  }
}

# Route again the nets that the router led far round
# In the incremental sessions the global router leads some new nets far round congested places: a 182 um hop from
# a repair buffer to a scan input ran 2,165 um up to the TopMetal layers, and sign-off, which reads ten times this
# extraction's resistance on such a wire, found 1.18 ns of slew there (run top-53). A net routed more than three
# times its pins' extent and 300 um beyond is routed again once every other net stands; one that still goes round
# is split by a buffer halfway between its pins, and both halves are routed.
proc eco_detours {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set table $::env(REPORTS_DIR)/5_eco_wire_length.csv
  report_wire_length -net * -detailed_route -file $table
  set detours {}
  set file [open $table]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] tool name length
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2 || [llength $xs] > 3} {
      continue
    }
    set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length > 3.0 * $extent + 300.0} {
      lappend detours $net
      puts [format "eco: %s routed %.0f um for pins %.0f um apart" $name $length $extent]
    }
  }
  close $file
  return $detours
}
set detours [expr {[info exists ::env(ECO_REROUTE_DETOURS)] ? [eco_detours] : {}}]
if {[llength $detours]} {
  puts "eco: [llength $detours] nets routed again"
  global_route -start_incremental
  foreach net $detours {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  eco_antennas
  set detours [eco_detours]
}
if {[llength $detours]} {
  puts "eco: [llength $detours] nets split halfway"
  global_route -start_incremental
  foreach net $detours {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set middle_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}]
    set middle_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name detour_buffer \
      -net_name detour_net -location [list $middle_x $middle_y]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  eco_antennas
  set detours [eco_detours]
  puts "eco: [llength $detours] nets still routed far round"
}

# Put the last clock trunk wire off the rule back on it
# Every repair round reroutes nets in detail, so this comes after the last of them.
source $::env(PROJECT_FLOW_DIR)/trunk_eco.tcl
trunk_eco

# Report the result
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
