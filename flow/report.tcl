# Timing and size of a saved step

# Load the step with both corners
define_corners slow fast
foreach library $::env(VIEW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(VIEW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(VIEW_ODB)

# Time it as sign-off's functional mode does
# The functional SDC holds scan off and sources the derates and limits, so the figures carry OCV, aging and
# uncertainty.
# A step behind the clock tree is timed with propagated clocks, and a routed one on extracted wires.
if {$::env(VIEW_STAGE) ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_STAGE) eq "routed"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef_path [file rootname $::env(VIEW_DEF)].spef
  write_spef $spef_path
  read_spef $spef_path
} else {
  estimate_parasitics -placement
}

puts "report: setup"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
puts "report: hold"
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_fanout -max_capacitance -violators
if {$::env(VIEW_STAGE) ne "placed"} {
  puts "report: clock"
  report_clock_latency
  report_clock_skew -setup
}

# Figures
set block [ord::get_db_block]
set cells 0
set buffers 0
set inverters 0
set flops 0
set macros 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    incr buffers
  } elseif {[string match sg13g2_inv_* $name]} {
    incr inverters
  } elseif {[$master isSequential]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
puts "FIGURE setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "FIGURE setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "FIGURE hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "FIGURE cells $cells"
puts "FIGURE cells_without_buffers [expr {$cells - $buffers}]"
puts "FIGURE buffers $buffers"
puts "FIGURE inverters $inverters"
puts "FIGURE sequential_cells $flops"
puts "FIGURE macros $macros"
puts "FIGURE cell_area_um2 [format %.0f $cell_area]"
puts "FIGURE utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
