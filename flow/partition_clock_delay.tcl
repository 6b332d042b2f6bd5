# Clock delay in front of the partitions

# The top's tree takes a partition's clock pin for a sink whose insertion is the mean that its view gives. The
# partition's SRAM clock pins arrive before its registers, so across both levels they stand earliest, and the
# latest of the top's own registers then lies up to 0.62 ns after them against the 0.6 ns skew limit (run top-21).
# A buffer in front of each partition's clock pin moves the whole partition later; the repairs that follow see it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach cell $::env(PARTITION_CLOCK_DELAY) {
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name partition_clock_delay \
        -net_name partition_clock_delay_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
    }
  }
}
if {$added == 0} {
  error "partition clock delay: no partition clock pin found"
}
puts "partition clock delay: $added cells ($::env(PARTITION_CLOCK_DELAY)) in front of partition clock pins"
detailed_placement
estimate_parasitics -placement
