# Clock balance between two trees

# The tree builder balances each clock alone. In scan shift both clocks come from one tester source and are timed
# together, so a tree that reaches its registers far earlier than the other's breaks hold on every path between
# them. Delay the earlier clock at its port, one buffer at a time, until its registers' mean arrival at the slow
# corner comes within 0.05 ns of the other's. BALANCE_CLOCKS names the clock to delay and the clock it follows.
# Within 0.1 ns, clk_fe stayed 0.08 ns early, and two paths from clk_fe into clk_core missed hold in shift by up to
# 0.016 ns at sign-off, while the paths the other way kept more than 1.1 ns.
lassign $::env(BALANCE_CLOCKS) late_clock leader
set target [mean_clock_arrival $leader slow]
set added 0
for {set count 0} {$count < 16} {incr count} {
  set mean [mean_clock_arrival $late_clock slow]
  puts "balance clocks: $late_clock at [format %.3f $mean] ns, $leader at [format %.3f $target] ns"
  if {$target - $mean < 0.05} {
    break
  }
  set port_net [[[ord::get_db_block] findBTerm $late_clock] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_4 -buffer_name clock_delay \
    -net_name clock_delay_net
  estimate_parasitics -placement
  incr added
}
puts "balance clocks: $added buffers ahead of the $late_clock tree"
detailed_placement
estimate_parasitics -placement
