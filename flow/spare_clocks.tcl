# Spare flip-flops onto the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off's fanout limit, which leaf nets keep to
set leaf_fanout 8

# List the nets from a net up to its tree's root, or nothing where a clock gate or other cell stands between
proc spare_leaf_path {net} {
  set path {}
  for {set level 0} {$level < 64} {incr level} {
    lappend path [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $path
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return {}
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Collect the leaf nets of each ungated tree
# A leaf net drives the clock pin of a rising-edge scan flip-flop, so its polarity is the register clock's.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set driver ""
  set loads 0
  set flops 0
  set group ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    incr loads
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      incr flops
    }
    if {[$inst getGroup] ne "NULL"} {
      set group [[$inst getGroup] getName]
    }
  }
  if {$driver eq "" || $flops == 0 || $loads >= $leaf_fanout} {
    continue
  }
  if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net [spare_leaf_path $net] $x $y $loads $group]
}

# Join each spare flip-flop to the nearest leaf net of its own clock
# A spare in an SRAM pin channel's fence takes a leaf whose cells are in that fence, and the others one outside
# every fence, so that no leaf buffer is pulled across a fence's edge.
set joined 0
set farthest 0.0
foreach entry $::spare_clock_pins {
  lassign $entry name clock_name
  set inst [$block findInst $name]
  lassign [$inst getLocation] fx fy
  set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net path x y loads leaf_group
    if {$clock_name ni $path || $loads >= $leaf_fanout || $leaf_group ne $group} {
      continue
    }
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "spare clocks: no leaf net of $clock_name for $name"
  }
  set leaf [lindex $leaves $best]
  [$inst findITerm CLK] connect [lindex $leaf 0]
  lset leaves $best 4 [expr {[lindex $leaf 4] + 1}]
  incr joined
  set farthest [expr {max($farthest, $best_distance / double($dbu))}]
}
puts [format "spare clocks: %d spare flip-flops on leaf nets, the farthest %.1f um from its leaf buffer" $joined $farthest]
estimate_parasitics -placement
