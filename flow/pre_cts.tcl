# Before the clock tree

# Take the spare flip-flops off the tree to be built
# The builder balances every sink of a clock, and at the top the spare groups stand in tiles beyond the logic, out
# to the core's edges; their branches made the whole tree about 0.3 ns later (run top-49). The spares are joined to
# the nearest leaf nets once the tree is built.
set ::spare_clock_pins {}
if {[info exists ::env(SPARE_CLOCK_AFTER_TREE)]} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $::env(SPARE_FLOP)} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::spare_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  if {[llength $::spare_clock_pins] == 0} {
    error "pre cts: no spare flip-flop on a clock net"
  }
  puts "pre cts: [llength $::spare_clock_pins] spare flip-flops taken off the clock for the tree build"
}
