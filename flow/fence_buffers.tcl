# Buffers of fenced cells

# The placer legalizes new cells outside every exclusive fence, so a clock buffer, hold buffer or repair buffer
# that drives only the cells in an SRAM's pin channel, or the SRAM's own pins, can land hundreds of microns away.
# Its long wire then breaks the slew limits and the SRAM's hold. Move each such buffer into the fence, beside its
# loads, and make it a member of the fence's group; repeat for the buffers that drive those.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {6.0 * $dbu}]

proc load_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [$inst getLocation]
}

# Tie cells count too
# Repair at global route makes new tie cells for an SRAM's tied pins outside the fence, and a tie cell at the
# core's edge puts hundreds of microns of wire, and later a repair buffer, in front of the pin. The spare cells'
# ties stay with their groups.
proc movable_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                || [string match sg13g2_dlygate* $name] || [string match sg13g2_tie* $name]}]
}

# Strengthen the driver of a moved clock buffer
# Where the pin channels lie between SRAMs, the moved buffer's input wire runs round the SRAM stack, and the
# tree's small driver of it gives a slow edge; FENCE_CLOCK_DRIVER names the strength that such a driver gets.
proc strengthen_clock_driver {buffer} {
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    set name [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $name -> kind strength] && $strength < $::env(FENCE_CLOCK_DRIVER)} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$::env(FENCE_CLOCK_DRIVER)]
    }
  }
}

# List the SRAM pin channels
# Only their fences count. The pass-through stages' fences sit at the ends of long spans, whose buffers belong
# along the span.
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE" || ![string match pins_* [$region getName]]} {
    continue
  }
  set groups [$region getGroups]
  if {![llength $groups]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
  }
}

# Move the buffers whose loads all lie in or beside one fence
set moved 0
for {set pass 0} {$pass < 4} {incr pass} {
  set moved_now 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } elseif {[$iterm getIoType] eq "INPUT"} {
        lappend points [load_point $iterm]
      }
    }
    if {$driver eq "" || ![llength $points] || [llength [$net getBTerms]] || ![movable_buffer $driver]} {
      continue
    }
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      set inside 1
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        lassign $point x y
        if {$x < $x0 - $reach || $x > $x1 + $reach || $y < $y0 - $reach || $y > $y1 + $reach} {
          set inside 0
          break
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      if {!$inside} {
        continue
      }
      set count [llength $points]
      set x [expr {min(max(round($sum_x / $count), $x0), $x1 - [[$driver getMaster] getWidth])}]
      set y [expr {min(max(round($sum_y / $count), $y0), $y1 - [[$driver getMaster] getHeight])}]
      $driver setLocation $x $y
      $group addInst $driver
      incr moved_now
      if {[$net getSigType] eq "CLOCK" && [info exists ::env(FENCE_CLOCK_DRIVER)]} {
        strengthen_clock_driver $driver
      }
      break
    }
  }
  incr moved $moved_now
  if {!$moved_now} {
    break
  }
}
puts "fence buffers: $moved buffers and tie cells moved into the fences of their loads"
detailed_placement
