# Room for the clock trunks at their cells

# Rule width and spacing of the trunks on Metal4 and Metal5, um
set ::trunk_room_width 0.4
set ::trunk_room_spacing 0.42

# Cells with a pin on a trunk net, as {instance iterm}
proc trunk_room_pins {trunks} {
  set pins {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_antenna* [$master getName]]} {
        continue
      }
      lappend pins [list [$iterm getInst] $iterm]
    }
  }
  return $pins
}

# Columns of supply via stacks from the rails up, as {x0 x1 y0 y1} in database units
# The grid joins each rail to the straps above by a stack of vias through Metal1 to Metal5 wherever a strap
# crosses it, so the stacks stand in columns under the straps.
proc trunk_room_columns {block} {
  set columns [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {![string match via4_5_* [$via getName]]} {
          continue
        }
        set key "[$sbox xMin] [$sbox xMax]"
        if {[dict exists $columns $key]} {
          lassign [dict get $columns $key] y0 y1
          dict set columns $key [list [expr {min($y0, [$sbox yMin])}] [expr {max($y1, [$sbox yMax])}]]
        } else {
          dict set columns $key [list [$sbox yMin] [$sbox yMax]]
        }
      }
    }
  }
  set result {}
  dict for {key span} $columns {
    lappend result [concat $key $span]
  }
  return $result
}

# Move each trunk cell whose trunk pin lies under a via column, so that the trunk can drop onto the pin
# A wide trunk wire must keep the rule's spacing to the stack, and a pin under it made the router land beside the
# column and reach the pin on a lower layer (3.12 um of Metal3 at a leaf buffer, run top-53). Each cell steps by
# whole sites to the nearer side, until its pin centre stands the rule's spacing and width clear of the column; a
# cell with two trunk pins may take a second pass.
proc trunk_room_clear {block trunks} {
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set room [expr {round(($::trunk_room_spacing + $::trunk_room_width) * $dbu)}]
  set columns [trunk_room_columns $block]
  set moved 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set done {}
    foreach entry [trunk_room_pins $trunks] {
      lassign $entry inst iterm
      if {[$inst getName] in $done} {
        continue
      }
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach column $columns {
        lassign $column x0 x1 y0 y1
        if {$py < $y0 - 4 * $dbu || $py > $y1 + 4 * $dbu || $px <= $x0 - $room || $px >= $x1 + $room} {
          continue
        }
        set left [expr {$px - ($x0 - $room)}]
        set right [expr {($x1 + $room) - $px}]
        set step [expr {$left < $right ? -$left : $right}]
        set step [expr {$step < 0 ? -int(ceil(-double($step) / $site_width)) * $site_width \
          : int(ceil(double($step) / $site_width)) * $site_width}]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        lappend done [$inst getName]
        incr moved
        break
      }
    }
    if {[llength $done] == 0} {
      break
    }
  }
  return $moved
}
