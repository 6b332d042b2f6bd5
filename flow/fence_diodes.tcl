# Diodes at the SRAM pins

# Antenna repair puts a diode beside the pin it protects, and the legalizer would take it out of the SRAM's pin
# channel. Move each diode of an SRAM pin next to that pin, into the channel's fence.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {6.0 * $dbu}]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# List the SRAM pin channels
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

# Move the diodes
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [pin_point $iterm] x y
    set home ""
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
        set home $fence
        break
      }
    }
    if {$home eq ""} {
      continue
    }
    lassign $home x0 y0 x1 y1 group
    set x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $group addInst $inst
    incr diodes
    break
  }
}
puts "fence diodes: $diodes diodes moved next to their SRAM pins"
detailed_placement
