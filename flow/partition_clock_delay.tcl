# Clock delay in front of the partitions

# The top's tree takes a partition's clock pin for a sink whose insertion is the latest register delay that its
# view gives. The partition's SRAM clock pins arrive before its registers, so across both levels they stand
# earliest, and the latest of the top's own registers then lies up to 0.62 ns after them against the 0.6 ns skew
# limit (run top-21). A chain of buffers in front of the partitions' clock pins moves them later; the repairs that
# follow see it.
#
# The pins that one net feeds share one chain, placed at their centroid in the middle of the spine. With a chain at
# each pin, its cells and the trunk's last buffers crowded the partitions' edges, and the router narrowed the
# trunks there (run top-45).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group the partitions' clock pins by the net that feeds them
set groups [dict create]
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
    dict lappend groups [[$iterm getNet] getName] [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
  }
}
if {[dict size $groups] == 0} {
  error "partition clock delay: no partition clock pin found"
}

# Insert each group's chain, the last cell of the list nearest the pins
set added 0
dict for {net members} $groups {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member name x y
    lappend pins [get_pins $name]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / double([llength $members]) / $dbu}]
  set center_y [expr {$sum_y / double([llength $members]) / $dbu}]
  foreach cell $::env(PARTITION_CLOCK_DELAY) {
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name partition_clock_delay \
      -net_name partition_clock_delay_net -location [list $center_x $center_y]
    incr added
  }
  puts [format "partition clock delay: %d pins of %s behind %s at %.1f %.1f um" [llength $pins] $net \
    $::env(PARTITION_CLOCK_DELAY) $center_x $center_y]
}
puts "partition clock delay: $added cells in front of partition clock pins"
detailed_placement
estimate_parasitics -placement
