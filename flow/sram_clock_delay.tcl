# Clock delay at the SRAMs

# The tree builder hangs the SRAMs' clock pins on a tree of their own, which reached them 0.15 to 0.23 ns before
# the earliest register at the slow corner (run part-12). Across the hierarchy that lead adds to the skew in full.
# Put a buffer in front of each SRAM clock pin that still leads the earliest register by more than
# SRAM_CLOCK_LEAD ns, and repeat; each buffer costs the SRAM's read path its delay, and that path had 0.64 ns of
# setup slack. The repairs that follow see the new arrivals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAM clock pins and the registers' clock pins
# The test clocks of the SRAMs' self-test ports are tied off and carry no arrival.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sram_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {![llength $sram_pins]} {
  error "sram clock delay: no SRAM clock pin found"
}
# Only the level's own registers count, not the clock pins of macros. At the top a partition's clock pin otherwise
# stood earliest at 1.32 ns, since its view keeps the partition's own insertion inside, and hid the SRAMs' lead.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  if {![dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}

# Delay the leading pins, a buffer a round
set added 0
set clocked {}
for {set round 0} {$round < 4} {incr round} {
  set earliest 1e9
  set earliest_pin ""
  foreach pin $register_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  puts [format "sram clock delay: round %d, earliest register %s at %.3f ns" $round $earliest_pin $earliest]
  set leading {}
  foreach name $sram_pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e6} {
      continue
    }
    dict set clocked $name 1
    puts [format "sram clock delay: round %d, %s at %.3f ns, earliest register at %.3f ns" $round $name $arrival $earliest]
    if {$earliest - $arrival > $::env(SRAM_CLOCK_LEAD)} {
      lappend leading $name
    }
  }
  if {![llength $leading]} {
    break
  }
  foreach name $leading {
    lassign [split $name /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(SRAM_CLOCK_DELAY) -buffer_name sram_clock_delay \
      -net_name sram_clock_delay_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr added
  }
  detailed_placement
  source $::env(PROJECT_FLOW_DIR)/fence_buffers.tcl
  estimate_parasitics -placement
}
puts "sram clock delay: $added $::env(SRAM_CLOCK_DELAY) cells in front of [dict size $clocked] SRAM clock pins"
