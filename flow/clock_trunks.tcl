# Clock trunk rule

# Define the rule
# Trunks run at twice the width and twice the spacing of Metal4 and Metal5.
set trunk_rule clock_trunk
set block [ord::get_db_block]
if {[$block findNonDefaultRule $trunk_rule] eq "NULL"} {
  create_ndr -name $trunk_rule -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
}

# Tell what a clock net's load is
# Buffers, inverters, delay cells and clock gates pass the clock on, and so does a partition's clock pin, behind
# which the partition's own tree starts. A register or memory clock pin, or any other pin, ends the tree. Antenna
# diodes count as neither.
proc clock_load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_antenna* $cell]} {
    return diode
  }
  if {[$master isBlock]} {
    return [expr {[string match RM_IHPSG13_* $cell] ? "sink" : "partition"}]
  }
  if {[string match sg13g2_*lgcp* $cell] && $pin eq "CLK"} {
    return gate
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell] && $pin eq "A"} {
    return buffer
  }
  return sink
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# List the trunk nets
# Walk each tree from its clock's source port. A net whose loads all pass the clock on lies above the leaf buffers
# and is a trunk; the nets into registers and SRAMs are the leaves.
proc clock_trunk_nets {block} {
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set trunks {}
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 1
    foreach iterm [clock_loads $net] {
      set kind [clock_load_kind $iterm]
      if {$kind eq "sink"} {
        set trunk 0
      } elseif {$kind in {buffer gate}} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Give the trunks their rule
# Mark each trunk as a clock net, and take the rule off a net that has become a leaf.
set trunks [clock_trunk_nets $block]
foreach net $trunks {
  $net setSigType CLOCK
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net in $trunks} {
    continue
  }
  incr leaves
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
    $net setNonDefaultRule NULL
  }
}
puts "clock trunks: [llength $trunks] nets on the rule $trunk_rule, $leaves leaf nets"

# Hold the trunks to their layers
# The global router's clock range leaves out trunks into clock gates and partition pins, which it takes for
# leaves, and the detailed router may leave the guides. The router's own layer range for each net holds in both;
# CLOCK_TRUNK_LAYERS turns it on for a level.
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
  source $::env(TRUNK_LAYERS_TCL)
  trunk_layers $trunks {*}[split $::env(CLOCK_TRUNK_LAYERS) -]
}
