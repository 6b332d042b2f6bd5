# Clock trunk wire back on the rule, by ECO on the routed database
# What it mends and how each edit is checked: Layout, section Clock trunks.

set ::trunk_eco_rule clock_trunk
set ::trunk_eco_layers {Metal4 Metal5}
set ::trunk_eco_pin_access_um [expr {[info exists ::env(TRUNK_PIN_ACCESS_UM)] ? $::env(TRUNK_PIN_ACCESS_UM) : 2.0}]
set ::trunk_eco_joint_um 0.29
# Rule spacing 0.42 um less the least spacing of Metal4 and Metal5, 0.21 um
set ::trunk_eco_probe_um [expr {[info exists ::env(TRUNK_ECO_PROBE_UM)] ? $::env(TRUNK_ECO_PROBE_UM) : 0.21}]

# Decode a wire into a list of simple paths: {layer type rule items}, each item a list {kind values...}
# A wire with junctions, shorts or virtual wires is not taken apart; the caller leaves that net alone.
proc trunk_eco_decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      if {[llength $path]} {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lset path 2 [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lset path 3 [concat [lindex $path 3] [list [list point {*}[$decoder getPoint]]]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lset path 3 [concat [lindex $path 3] [list [list point_ext {*}[$decoder getPoint_ext]]]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lset path 3 [concat [lindex $path 3] [list [list tech_via [$decoder getTechVia]]]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lset path 3 [concat [lindex $path 3] [list [list via [$decoder getVia]]]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lset path 3 [concat [lindex $path 3] [list [list rect {*}[$decoder getRect]]]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lset path 3 [concat [lindex $path 3] [list [list iterm [$decoder getITerm]]]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lset path 3 [concat [lindex $path 3] [list [list bterm [$decoder getBTerm]]]]
    } else {
      return ""
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

# Write the paths back into the wire
proc trunk_eco_encode {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type rule items
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item $items {
      set values [lassign $item kind]
      switch $kind {
        point { $encoder addPoint {*}$values }
        point_ext { $encoder addPoint {*}$values }
        tech_via { $encoder addTechVia {*}$values }
        via { $encoder addVia {*}$values }
        rect { $encoder addRect {*}$values }
        iterm { $encoder addITerm {*}$values }
        bterm { $encoder addBTerm {*}$values }
      }
    }
  }
  $encoder end
}

# A path that is one straight segment: its two points, else ""
proc trunk_eco_segment {path} {
  set items [lindex $path 3]
  if {[llength $items] != 2} {
    return ""
  }
  lassign $items first second
  if {[lindex $first 0] ne "point" || [lindex $second 0] ne "point"} {
    return ""
  }
  return [list {*}[lrange $first 1 2] {*}[lrange $second 1 2]]
}

# A path that is a via or a landing patch at one point: {kind x y}, else ""
proc trunk_eco_point_item {path} {
  set items [lindex $path 3]
  if {[llength $items] != 2 || [lindex $items 0 0] ne "point"} {
    return ""
  }
  set kind [lindex $items 1 0]
  if {$kind ni {tech_via rect}} {
    return ""
  }
  return [list $kind {*}[lrange [lindex $items 0] 1 2]]
}

# Outlines of every pin of a net
proc trunk_eco_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Distance from a segment's centre line to the nearest pin outline
proc trunk_eco_pin_distance {segment boxes} {
  lassign $segment x1 y1 x2 y2
  set xlo [expr {min($x1, $x2)}]
  set xhi [expr {max($x1, $x2)}]
  set ylo [expr {min($y1, $y2)}]
  set yhi [expr {max($y1, $y2)}]
  set best inf
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    set dx [expr {max($bx1 - $xhi, $xlo - $bx2, 0)}]
    set dy [expr {max($by1 - $yhi, $ylo - $by2, 0)}]
    set best [expr {min($best, max($dx, $dy))}]
  }
  return $best
}

proc trunk_eco_routing_level {layer} {
  return [$layer getRoutingLevel]
}

# Edit one net's paths; returns {paths widened_um lifted_um}
proc trunk_eco_edit {net paths} {
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[$block getDataBase] getTech]
  set rule [$net getNonDefaultRule]
  set boxes [trunk_eco_pin_boxes $net]
  set access [expr {$::trunk_eco_pin_access_um * $dbu}]
  set joint [expr {$::trunk_eco_joint_um * $dbu}]
  set trunk_levels [lmap name $::trunk_eco_layers {[$tech findLayer $name] getRoutingLevel}]
  set bottom_trunk [$tech findLayer [lindex $::trunk_eco_layers 0]]
  set bottom_level [$bottom_trunk getRoutingLevel]
  set widened 0
  set lifted 0
  set pieces {}

  # Widen the tapered pieces on the trunk layers away from pins
  set index 0
  foreach path $paths {
    lassign $path layer type path_rule
    set segment [trunk_eco_segment $path]
    if {$path_rule eq "NULL" && $segment ne "" && [$layer getRoutingLevel] in $trunk_levels} {
      lassign $segment x1 y1 x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$length > $joint && [trunk_eco_pin_distance $segment $boxes] > $access} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          lset paths $index 2 $layer_rule
          set widened [expr {$widened + $length}]
          lappend pieces [list $layer {*}$segment [$layer_rule getWidth]]
        }
      }
    }
    incr index
  }

  # Lift the dives: a lower piece whose two ends climb by vias to rule wire on the lowest trunk layer
  set points_up {}
  set index 0
  foreach path $paths {
    set layer [lindex $path 0]
    set segment [trunk_eco_segment $path]
    if {$segment ne "" && [$layer getRoutingLevel] == $bottom_level && [lindex $path 2] ne "NULL"} {
      lassign $segment x1 y1 x2 y2
      dict set points_up "$x1 $y1" 1
      dict set points_up "$x2 $y2" 1
    }
    incr index
  }
  set drop {}
  set index 0
  foreach path $paths {
    set layer [lindex $path 0]
    set segment [trunk_eco_segment $path]
    if {$segment eq "" || [$layer getRoutingLevel] >= $bottom_level} {
      incr index
      continue
    }
    lassign $segment x1 y1 x2 y2
    set ends [list "$x1 $y1" "$x2 $y2"]
    if {![dict exists $points_up [lindex $ends 0]] || ![dict exists $points_up [lindex $ends 1]]
        || [trunk_eco_pin_distance $segment $boxes] <= $access} {
      incr index
      continue
    }
    # Every other lower path at the two ends must be a via or patch of the dive itself
    set dive {}
    set sound 1
    set other 0
    foreach candidate $paths {
      if {$other == $index} {
        incr other
        continue
      }
      set level [[lindex $candidate 0] getRoutingLevel]
      if {$level < $bottom_level} {
        set at [trunk_eco_point_item $candidate]
        set candidate_segment [trunk_eco_segment $candidate]
        if {$at ne "" && "[lindex $at 1] [lindex $at 2]" in $ends} {
          lappend dive $other
        } elseif {$candidate_segment ne ""} {
          lassign $candidate_segment cx1 cy1 cx2 cy2
          if {"$cx1 $cy1" in $ends || "$cx2 $cy2" in $ends} {
            set sound 0
          }
        }
      }
      incr other
    }
    if {$sound && [llength $dive]} {
      lset paths $index 0 $bottom_trunk
      lset paths $index 2 [$rule getLayerRule $bottom_trunk]
      lappend pieces [list $bottom_trunk {*}$segment [[$rule getLayerRule $bottom_trunk] getWidth]]
      set drop [concat $drop $dive]
      set lifted [expr {$lifted + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    incr index
  }
  set kept {}
  set index 0
  foreach path $paths {
    if {$index ni $drop} {
      lappend kept $path
    }
    incr index
  }
  return [list $kept [expr {$widened / double($dbu)}] [expr {$lifted / double($dbu)}] $pieces]
}

# Move a wrong-way jog that does not keep the rule's spacing
# A piece across its layer's direction (a jog) that comes too near a supply via stack can often step aside: the
# jog moves along the layer's direction by whole tracks, and the two runs that it joins grow or shrink with it, as
# long as neither passes the via or branch where it ends. Returns candidates {paths pieces}, nearest first.
proc trunk_eco_jog_moves {net paths piece} {
  lassign $piece layer x1 y1 x2 y2 width
  set block [$net getBlock]
  set rule [[$net getNonDefaultRule] getLayerRule $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  # u runs along the layer's direction, v across it; a jog has one u and spans v
  if {$horizontal} {
    if {$x1 != $x2} { return {} }
    set u $x1
  } else {
    if {$y1 != $y2} { return {} }
    set u $y1
  }
  set grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer [lindex $::trunk_eco_layers \
    [expr {$horizontal ? 0 : 1}]]]]
  set coordinates [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}]
  set step [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]

  # Same-layer segments in (u, v) form, and every point where anything of the net stands
  set segments {}
  set points [dict create]
  set index 0
  foreach path $paths {
    set segment [trunk_eco_segment $path]
    if {$segment ne "" && [lindex $path 0] eq $layer} {
      lassign $segment a b c d
      if {$horizontal} {
        dict set segments $index [list $a $b $c $d]
      } else {
        dict set segments $index [list $b $a $d $c]
      }
    } else {
      foreach item [lindex $path 3] {
        if {[lindex $item 0] in {point point_ext}} {
          set key [expr {$horizontal ? "[lindex $item 1] [lindex $item 2]" : "[lindex $item 2] [lindex $item 1]"}]
          dict lappend points $key $index
        }
      }
    }
    incr index
  }
  dict for {index segment} $segments {
    lassign $segment a b c d
    dict lappend points "$a $b" $index
    dict lappend points "$c $d" $index
  }

  # The jog's extent: same-layer pieces on its line that join end to end
  set jog {}
  set low [expr {min([expr {$horizontal ? $y1 : $x1}], [expr {$horizontal ? $y2 : $x2}])}]
  set high [expr {max([expr {$horizontal ? $y1 : $x1}], [expr {$horizontal ? $y2 : $x2}])}]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {index segment} $segments {
      lassign $segment a b c d
      if {$index in $jog || $a != $u || $c != $u} {
        continue
      }
      set lo [expr {min($b, $d)}]
      set hi [expr {max($b, $d)}]
      if {$hi >= $low && $lo <= $high} {
        lappend jog $index
        set low [expr {min($low, $lo)}]
        set high [expr {max($high, $hi)}]
        set grown 1
      }
    }
  }

  # At each end of the jog, the run along the layer: its pieces and the point where it meets something else
  set runs {}
  foreach v [list $low $high] {
    set here $u
    set run {}
    set side 0
    while {1} {
      set users [lsort -unique [dict get [dict merge [dict create "$here $v" {}] $points] "$here $v"]]
      set next {}
      foreach index $users {
        if {$index in $jog || $index in $run} {
          continue
        }
        if {![dict exists $segments $index]} {
          set next stop
          break
        }
        lassign [dict get $segments $index] a b c d
        if {$b != $v || $d != $v} {
          set next stop
          break
        }
        set far [expr {$a == $here ? $c : $a}]
        set direction [expr {$far > $here ? 1 : -1}]
        if {$next ne "" || ($side != 0 && $direction != $side)} {
          set next stop
          break
        }
        set next [list $index $far $direction]
      }
      if {$next eq "" || $next eq "stop"} {
        break
      }
      lassign $next index far direction
      if {$here != $u && [llength $users] != 2} {
        break
      }
      lappend run $index
      set side $direction
      set here $far
    }
    # A run that continues past a branch ends at that branch
    if {![llength $run]} {
      return {}
    }
    lappend runs [list $v $run $here $side]
  }

  # Candidate positions, nearest first, that pass the end of neither run
  set candidates {}
  foreach k {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set moved [expr {$u + $k * $step}]
    set fits 1
    foreach run $runs {
      lassign $run v pieces anchor side
      if {($moved - $u) * $side > 0 && abs($moved - $u) >= abs($anchor - $u)} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    set drop [concat $jog {*}[lmap run $runs {lindex $run 1}]]
    set kept {}
    set index 0
    foreach path $paths {
      if {$index ni $drop} {
        lappend kept $path
      }
      incr index
    }
    set new_pieces {}
    set new_lines [list [list $moved $low $moved $high]]
    foreach run $runs {
      lassign $run v pieces anchor side
      lappend new_lines [list $anchor $v $moved $v]
    }
    foreach line $new_lines {
      lassign $line a b c d
      if {$horizontal} {
        set xy [list $a $b $c $d]
      } else {
        set xy [list $b $a $d $c]
      }
      lassign $xy p q r s
      lappend kept [list $layer ROUTED $rule [list [list point $p $q] [list point $r $s]]]
      lappend new_pieces [list $layer $p $q $r $s [$rule getWidth]]
    }
    lappend candidates [list $kept $new_pieces]
  }
  return $candidates
}

# Probe patches around redrawn pieces: each piece's outline, grown by the probe's margin, as a patch on its layer
proc trunk_eco_probes {pieces dbu} {
  set grow [expr {round($::trunk_eco_probe_um * $dbu)}]
  set probes {}
  foreach piece $pieces {
    lassign $piece layer x1 y1 x2 y2 width
    set half [expr {$width / 2 + $grow}]
    set dx1 [expr {min($x1, $x2) - $x1 - $half}]
    set dx2 [expr {max($x1, $x2) - $x1 + $half}]
    set dy1 [expr {min($y1, $y2) - $y1 - $half}]
    set dy2 [expr {max($y1, $y2) - $y1 + $half}]
    lappend probes [list $layer ROUTED NULL [list [list point $x1 $y1] [list rect $dx1 $dy1 $dx2 $dy2]]]
  }
  return $probes
}

# Count the design's rule violations and opens, by the router's own check (ROUTE_CHECK_TCL)
source $::env(ROUTE_CHECK_TCL)
proc trunk_eco_violations {} {
  return [route_check_violations [file join $::env(REPORTS_DIR) trunk_eco_drc.rpt] \
    [file join $::env(REPORTS_DIR) trunk_eco_check.log]]
}

# Segments of rule width that an edit has drawn anew: paths of the edited wire that the routed one does not hold
proc trunk_eco_new_pieces {original edited} {
  set pieces {}
  foreach path $edited {
    lassign $path layer type rule
    set segment [trunk_eco_segment $path]
    if {$rule ne "NULL" && $segment ne "" && $path ni $original} {
      lappend pieces [list $layer {*}$segment [$rule getWidth]]
    }
  }
  return $pieces
}

# Does an edited wire keep the rule's spacing? Draw it with its probes, count, and leave the probes in place
proc trunk_eco_probe {net wire original edited before} {
  set block [$net getBlock]
  set pieces [trunk_eco_new_pieces $original $edited]
  trunk_eco_encode $wire [concat $edited [trunk_eco_probes $pieces [$block getDbUnitsPerMicron]]]
  set conflicts [trunk_eco_conflicts $net]
  return [expr {$conflicts == 0}]
}

# Violations between a net and anything else in the last check's report
# The probe's own patches are loose and notched by design; only a conflict with another net, a pin or an
# obstruction counts.
proc trunk_eco_conflicts {net} {
  trunk_eco_violations
  set report [file join $::env(REPORTS_DIR) trunk_eco_drc.rpt]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set conflicts 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set sources [lsort -unique $sources]
      if {"net:[$net getName]" in $sources && [llength $sources] > 1} {
        incr conflicts
      }
    }
  }
  file copy -force $report [file join $::env(REPORTS_DIR) trunk_eco_probe_[$net getName].rpt]
  return $conflicts
}

proc trunk_eco {} {
  set block [ord::get_db_block]
  set before [trunk_eco_violations]
  set edited 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $::trunk_eco_rule || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set paths [trunk_eco_decode $wire]
    if {$paths eq ""} {
      puts "trunk eco: [$net getName] has junctions in its wire; left as it is"
      continue
    }
    lassign [trunk_eco_edit $net $paths] edited_paths widened lifted
    if {$widened == 0 && $lifted == 0} {
      continue
    }
    set what "[format %.2f $widened] um widened to the rule, [format %.2f $lifted] um lifted onto\
              [lindex $::trunk_eco_layers 0]"

    # Keep the rule's spacing, moving a jog aside where it comes too near
    set chosen ""
    if {[trunk_eco_probe $net $wire $paths $edited_paths $before]} {
      set chosen $edited_paths
    } else {
      foreach piece [trunk_eco_new_pieces $paths $edited_paths] {
        foreach candidate [trunk_eco_jog_moves $net $edited_paths $piece] {
          set candidate_paths [lindex $candidate 0]
          set moved [format %.2f [trunk_eco_moved $piece [lindex $candidate 1]]]
          if {![trunk_eco_probe $net $wire $paths $candidate_paths $before]} {
            puts "trunk eco: [$net getName]: a jog moved to $moved um from its place comes too near to other wires"
          } else {
            set chosen $candidate_paths
            set what "$what, a jog moved by $moved um"
            break
          }
        }
        if {$chosen ne ""} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      trunk_eco_encode $wire $paths
      puts "trunk eco: [$net getName]: $what would not keep the rule's spacing; wire kept as routed"
      continue
    }

    # The edited wire, without probes, adds no violation and no open
    trunk_eco_encode $wire $chosen
    set after [trunk_eco_violations]
    if {$after > $before} {
      trunk_eco_encode $wire $paths
      puts "trunk eco: [$net getName]: $what would add [expr {$after - $before}] violations or opens; wire kept\
            as routed"
      continue
    }
    incr edited
    puts "trunk eco: [$net getName]: $what"
  }
  set final [trunk_eco_violations]
  puts "trunk eco: $edited nets edited; violations and opens $before before, $final after"
  if {$final > $before} {
    error "trunk eco: violations rose from $before to $final"
  }
}

# How far a jog moved along its layer's direction: from the old piece to the candidate's first piece, the jog
proc trunk_eco_moved {piece new_pieces} {
  lassign $piece layer x1 y1 x2 y2
  lassign [lindex $new_pieces 0] new_layer nx1 ny1 nx2 ny2
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shift [expr {[$layer getDirection] eq "HORIZONTAL" ? $nx1 - $x1 : $ny1 - $y1}]
  return [expr {$shift / double($dbu)}]
}
