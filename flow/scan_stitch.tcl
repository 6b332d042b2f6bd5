# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_ports $::env(SCAN_CHAIN_PORTS)
set max_length $::env(SCAN_MAX_FLOPS)
set head_clock [expr {[info exists ::env(SCAN_HEAD_CLOCK)] ? $::env(SCAN_HEAD_CLOCK) : ""}]
set strip_height [expr {round($::env(SCAN_STRIP_HEIGHT) * $dbu)}]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
puts "scan stitch: [llength $chain_ports] chains of at most $max_length flip-flops"

# Driver of a net as {kind object}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {none NULL}
}

# Trace a clock pin back to its port
# Clock gates and buffers pass the clock on from their first input.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} {
      return ""
    }
    if {$kind eq "bterm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan stitch: the clock of [$inst getName] reaches no port"
    }
    dict lappend flops $root $inst
  }
}
dict for {root members} $flops {
  puts "scan stitch: [llength $members] flip-flops on $root"
}

# Keep shift pairs together
# A flip-flop whose output feeds only the data pin of another (a synchronizer's first stage) goes right before
# it, so that no chain ends on it and the pair stays a pair.
proc follower {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} {
    return NULL
  }
  return [$load getInst]
}

proc units_of {members} {
  set next {}
  set followed {}
  foreach inst $members {
    set after [follower $inst]
    if {$after ne "NULL"} {
      dict set next $inst $after
      dict set followed $after 1
    }
  }
  set units {}
  foreach inst $members {
    if {[dict exists $followed $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $next [lindex $unit end]]} {
      lappend unit [dict get $next [lindex $unit end]]
    }
    lappend units $unit
  }
  return $units
}

# Order by location
# Serpentine over horizontal strips: west to east in even strips, east to west in odd ones.
proc serpentine {units strip_height} {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set strip [expr {$y / $strip_height}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set head_units {}
set body_units {}
dict for {root members} $flops {
  set ordered [serpentine [units_of $members] $strip_height]
  if {$root eq $head_clock} {
    set head_units $ordered
  } elseif {[llength $body_units] && $head_clock eq ""} {
    error "scan stitch: flip-flops on [dict keys $flops] and no SCAN_HEAD_CLOCK to order them"
  } else {
    set body_units [concat $body_units $ordered]
  }
}

# Cut the order into chains
# The head clock's flip-flops open chain 0; the rest are shared so that every chain has about the same length.
set total [llength [concat {*}$head_units {*}$body_units]]
set chain_count [llength $chain_ports]
set target [expr {int(ceil(double($total) / $chain_count))}]
set chains {}
set current $head_units
set current_length [llength [concat {*}$head_units]]
set head_length $current_length
foreach unit $body_units {
  if {$current_length + [llength $unit] > $target && [llength $chains] < $chain_count - 1} {
    lappend chains $current
    set current {}
    set current_length 0
  }
  lappend current $unit
  incr current_length [llength $unit]
}
lappend chains $current
while {[llength $chains] < $chain_count} {
  lappend chains {}
}

# Source of a net: logic, constant or open
# A net is constant when its driver has no inputs (a tie cell) or is combinational with every input constant.
proc net_source {net {depth 0}} {
  if {$net eq "NULL"} {
    return open
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return constant
  }
  set name [$net getName]
  if {[dict exists $::scan_net_sources $name]} {
    return [dict get $::scan_net_sources $name]
  }
  lassign [driver_of $net] kind driver
  if {$kind eq "bterm"} {
    set source logic
  } elseif {$kind eq "none"} {
    set source open
  } else {
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set source logic
    } elseif {$depth > 64} {
      error "scan stitch: net $name lies over 64 gates behind its source"
    } else {
      set source constant
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [net_source [$iterm getNet] [expr {$depth + 1}]] eq "logic"} {
          set source logic
          break
        }
      }
    }
  }
  dict set ::scan_net_sources $name $source
  return $source
}

# Reset net of a flip-flop, or "" where every reset pin is open, tied or constant
proc reset_net {inst} {
  foreach pin $::scan_reset_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [net_source [$iterm getNet]] eq "logic"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# End each chain on a flip-flop with a reset
# Searching back from the end, the nearest unit whose last flip-flop has a reset moves to the end whole, so that a
# shift pair stays a pair. The search stays among the units on the last unit's clock, so that chain 0 still opens
# with the head clock's flip-flops and no second lockup latch is needed.
set ::scan_reset_pins {RESET_B SET_B}
set ::scan_net_sources {}
set ordered_chains {}
set chain_ends {}
foreach port_index $chain_ports units $chains {
  if {![llength $units]} {
    lappend ordered_chains {}
    lappend chain_ends {}
    continue
  }
  set end_root [clock_root [[lindex $units end end] findITerm CLK]]
  set found -1
  set passed 0
  for {set position [expr {[llength $units] - 1}]} {$position >= 0} {incr position -1} {
    set unit [lindex $units $position]
    if {[clock_root [[lindex $unit end] findITerm CLK]] ne $end_root} {
      break
    }
    set net [reset_net [lindex $unit end]]
    if {$net ne ""} {
      set found $position
      break
    }
    incr passed [llength $unit]
  }
  if {$found < 0} {
    error "scan stitch: chain $port_index holds no flip-flop on $end_root with a reset driven by logic"
  }
  set last [lindex $unit end]
  if {$passed} {
    set units [concat [lreplace $units $found $found] [list $unit]]
    puts "scan stitch: chain $port_index ends on [$last getName] (reset $net), moved past $passed flip-flops"
  } else {
    puts "scan stitch: chain $port_index ends on [$last getName] (reset $net), no move"
  }
  lappend ordered_chains [concat {*}$units]
  lappend chain_ends [list [$last getName] $net $passed]
}
set chains $ordered_chains

proc output_net {inst} {
  set block [ord::get_db_block]
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
    $pin connect $net
  }
  return $net
}

proc place_near {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Find a port's net by name
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain
set report [open $chain_file w]
set lockups 0
foreach port_index $chain_ports cells $chains chain_end $chain_ends {
  set length [llength $cells]
  if {$length == 0} {
    error "scan stitch: chain $port_index is empty"
  }
  if {$length > $max_length} {
    error "scan stitch: chain $port_index holds $length flip-flops, over $max_length"
  }

  # Join scan_in to the first flip-flop
  [[lindex $cells 0] findITerm SCD] connect [port_net "scan_in\[$port_index\]"]

  # Join each flip-flop to the next
  # A lockup latch on the head clock's falling phase carries the chain from the head clock to the next one.
  set previous [lindex $cells 0]
  puts $report "chain $port_index scan_in\[$port_index\]"
  puts $report "  [$previous getName] [clock_root [$previous findITerm CLK]]"
  foreach inst [lrange $cells 1 end] {
    set source [output_net $previous]
    set previous_root [clock_root [$previous findITerm CLK]]
    if {$previous_root ne [clock_root [$inst findITerm CLK]]} {
      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] "scan_lockup_$port_index"]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$port_index"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$port_index"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set source [odb::dbNet_create $block "scan_lockup_q_$port_index"]
      [$latch findITerm Q] connect $source
      place_near $latch $previous
      place_near $tie $previous
      puts $report "  [$latch getName] lockup"
      incr lockups
    }
    [$inst findITerm SCD] connect $source
    puts $report "  [$inst getName] [clock_root [$inst findITerm CLK]]"
    set previous $inst
  }

  # Drive scan_out from the last flip-flop
  # The RTL ties scan_out low; the tie cell goes and a buffer takes its place.
  set out_net [port_net "scan_out\[$port_index\]"]
  lassign [driver_of $out_net] kind driver
  if {$kind eq "iterm"} {
    set tie [$driver getInst]
    if {![string match *tie* [[$tie getMaster] getName]]} {
      error "scan stitch: scan_out\[$port_index\] is driven by [$tie getName], not a tie cell"
    }
    $driver disconnect
    set still_used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set still_used 1
      }
    }
    if {!$still_used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$port_index"]
  [$buffer findITerm A] connect [output_net $previous]
  [$buffer findITerm X] connect $out_net
  place_near $buffer $previous
  lassign $chain_end end_name end_net end_passed
  puts $report "end $end_name reset $end_net passed $end_passed"
  puts $report "scan_out\[$port_index\] $length"
  puts "scan stitch: chain $port_index, $length flip-flops"
}
close $report

# Join the new cells to the supplies
global_connect
puts "scan stitch: $total flip-flops in [llength $chains] chains, $head_length on the head clock, $lockups lockup latches"
