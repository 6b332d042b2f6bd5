# Clock delay in front of the partitions

# The top's tree takes a partition's clock pin for a sink whose insertion is the mean that its view gives. The
# partition's SRAM clock pins arrive before its registers, so across both levels they stand earliest, and the
# latest of the top's own registers then lies up to 0.62 ns after them against the 0.6 ns skew limit (run top-21).
# A buffer in front of each partition's clock pin moves the whole partition later; the repairs that follow see it.
# The buffers of one pin stand in a column beside it, away from the block's middle height, since the tree's trunk to
# the partitions' pins runs in between them; stacked at the pin, three buffers crowded the trunk's last buffer, and
# the router tapered 13.8 um of trunk there (run top-44).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0}]
set step_y [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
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
    set direction [expr {$y < $middle_y ? -1 : 1}]
    set offset 0
    foreach cell $::env(PARTITION_CLOCK_DELAY) {
      set place_y [expr {$y + $direction * $offset}]
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name partition_clock_delay \
        -net_name partition_clock_delay_net -location [list [expr {double($x) / $dbu}] [expr {double($place_y) / $dbu}]]
      set offset [expr {$offset + $step_y}]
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
