# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set tie_master [$db findMaster $::env(SPARE_TIE)]

# Sign-off's fanout limit, which the tie nets keep to as well
set tie_fanout 8

# Read the group's mix
set logic_masters {}
foreach item $::env(SPARE_CELLS) {
  lassign [split $item :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend logic_masters $master
  }
}
if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
  error "spare cells: no cell $::env(SPARE_FLOP) or $::env(SPARE_TIE)"
}
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
puts "spare cells: [llength $logic_masters] logic cells and one $::env(SPARE_FLOP) a group, pitch at most $::env(SPARE_PITCH) um"

# Driver of a net as {kind object}
proc spare_driver {net} {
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

# Follow a net up through buffers and inverter pairs to the net that feeds its tree
# A port's own buffer stays: the root is then the buffer's output, so that the port keeps a single load.
proc tree_root {net} {
  set root $net
  set inverted 0
  for {set level 0} {$level < 64} {incr level} {
    lassign [spare_driver $net] kind driver
    if {$kind ne "iterm"} {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $name]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $name]} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    if {[lindex [spare_driver $net] 0] eq "bterm"} {
      break
    }
    if {!$inverted} {
      set root $net
    }
  }
  return $root
}

# Find the net that the most scan flip-flops take a pin from, through the tree in front of them
# With port_only, only trees fed by a port count: the clock of the ungated registers.
proc busiest_root {pin port_only} {
  set counts {}
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $roots $net]} {
      dict set roots $net [tree_root $net]
    }
    dict incr counts [dict get $roots $net]
  }
  set best NULL
  set best_count 0
  dict for {root count} $counts {
    if {$port_only && [lindex [spare_driver $root] 0] ne "bterm"} {
      continue
    }
    if {$count > $best_count} {
      set best $root
      set best_count $count
    }
  }
  if {$best eq "NULL"} {
    error "spare cells: no net feeds the $pin pins of the scan flip-flops"
  }
  puts "spare cells: $pin from [$best getName], which reaches $best_count of them"
  return $best
}

set clock_net [busiest_root CLK 1]
set reset_net [busiest_root RESET_B 0]
set enable_net [busiest_root SCE 0]

# Collect the obstacles
# Macros, every placement blockage (the soft ones mark the channels) and the exclusive fences but the SRAM pin
# channels, which take groups of their own as members of the fence's group.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fences {}
set fence_index 0
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match pins_* [$region getName]] && [llength [$region getGroups]]} {
      lappend fences [list $rectangle [lindex [$region getGroups] 0] $fence_index]
      incr fence_index
    } else {
      lappend obstacles $rectangle
    }
  }
}

# Remove the pieces of an interval that the boxes cover
proc cut_interval {x0 x1 boxes} {
  set pieces [list [list $x0 $x1]]
  foreach box $boxes {
    lassign $box bx0 bx1
    set next {}
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$bx1 <= $p0 || $bx0 >= $p1} {
        lappend next $piece
        continue
      }
      if {$bx0 > $p0} {
        lappend next [list $p0 $bx0]
      }
      if {$bx1 < $p1} {
        lappend next [list $bx1 $p1]
      }
    }
    set pieces $next
  }
  return $pieces
}

# Find the free row intervals
# Each is {area y x0 x1 row}, where area is "core" or the index of a pin channel fence.
set ::spare_site_width 0
set ::spare_row_height 0
set ::spare_free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set ::spare_site_width [[$row getSite] getWidth]
  set ::spare_row_height [expr {$y1 - $y0}]
  set across {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0} {
      lappend across [list $ox0 $ox1]
    }
  }
  set fence_spans {}
  foreach fence $fences {
    lassign [lindex $fence 0] fx0 fy0 fx1 fy1
    if {$fy0 <= $y0 && $fy1 >= $y1} {
      lappend fence_spans [list $fx0 $fx1 [lindex $fence 2]]
    } elseif {$fy0 < $y1 && $fy1 > $y0} {
      lappend across [list $fx0 $fx1]
    }
  }
  foreach piece [cut_interval [$box xMin] [$box xMax] $across] {
    lassign $piece x0 x1
    foreach span $fence_spans {
      lassign $span fx0 fx1 index
      set inner0 [expr {max($x0, $fx0)}]
      set inner1 [expr {min($x1, $fx1)}]
      if {$inner1 > $inner0} {
        lappend ::spare_free [list $index $y0 $inner0 $inner1 $row]
      }
    }
    foreach outer [cut_interval $x0 $x1 [lmap span $fence_spans {lrange $span 0 1}]] {
      lappend ::spare_free [list core $y0 {*}$outer $row]
    }
  }
}
if {![llength $::spare_free]} {
  error "spare cells: no free row space"
}

# Map the placed cells' density
# Bins of 10 um hold the area of the cells whose centres fall in them, from the global placement.
set ::spare_bin [expr {10 * $dbu}]
set ::spare_density {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $::spare_bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $::spare_bin}]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {[dict exists $::spare_density $key]} {
    set area [expr {$area + [dict get $::spare_density $key]}]
  }
  dict set ::spare_density $key $area
}
proc local_density {x y} {
  set column [expr {$x / $::spare_bin}]
  set row [expr {$y / $::spare_bin}]
  set area 0
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {[dict exists $::spare_density $key]} {
        set area [expr {$area + [dict get $::spare_density $key]}]
      }
    }
  }
  return [expr {$area / 900.0}]
}

# Cut the free area's extent into tiles of at most the pitch
set xs [concat {*}[lmap interval $::spare_free {lrange $interval 2 3}]]
set ys [lmap interval $::spare_free {lindex $interval 1}]
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top [expr {[tcl::mathfunc::max {*}$ys] + $::spare_row_height}]
set columns [expr {int(ceil(double($right - $left) / $pitch))}]
set rows [expr {int(ceil(double($top - $bottom) / $pitch))}]
set tile_width [expr {double($right - $left) / $columns}]
set tile_height [expr {double($top - $bottom) / $rows}]
puts [format "spare cells: %d x %d tiles of %.1f x %.1f um over the free rows" $columns $rows \
  [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]

# Count the placed cells of each tile and area
# A cell counts where its centre lies: in a pin channel fence, in the core, or nowhere if over an obstacle.
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} {
    continue
  }
  set area core
  foreach obstacle $obstacles {
    if {[inside $x $y $obstacle]} {
      set area ""
      break
    }
  }
  foreach fence $fences {
    if {[inside $x $y [lindex $fence 0]]} {
      set area [lindex $fence 2]
    }
  }
  if {$area eq ""} {
    continue
  }
  set key [expr {int(($y - $bottom) / $tile_height)}],[expr {int(($x - $left) / $tile_width)}],$area
  if {![dict exists $placed $key]} {
    dict set placed $key {0 0 0}
  }
  lassign [dict get $placed $key] count sum_x sum_y
  dict set placed $key [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# Choose each tile's area and the point of its group
# The group goes into the tile's area (core or one pin channel) that holds the most placed cells, at the least
# crowded free point within 30 um of that area's centroid. A tile without placed cells takes its largest free
# area instead, since repair and tree buffers land in empty rows after this step. An area with less than 5% of the
# tile free gets no group.
set search [expr {30 * $dbu}]
set step [expr {5 * $dbu}]
set anchors {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set tx0 [expr {round($left + $column * $tile_width)}]
    set tx1 [expr {round($left + ($column + 1) * $tile_width)}]
    set ty0 [expr {round($bottom + $row * $tile_height)}]
    set ty1 [expr {round($bottom + ($row + 1) * $tile_height)}]
    set areas {}
    foreach interval $::spare_free {
      lassign $interval area y x0 x1
      set centre_y [expr {$y + $::spare_row_height / 2}]
      if {$centre_y < $ty0 || $centre_y >= $ty1} {
        continue
      }
      set x0 [expr {max($x0, $tx0)}]
      set x1 [expr {min($x1, $tx1)}]
      if {$x1 <= $x0} {
        continue
      }
      set length [expr {double($x1 - $x0) * $::spare_row_height}]
      if {![dict exists $areas $area]} {
        dict set areas $area {0 0 0 {}}
      }
      lassign [dict get $areas $area] sum sum_x sum_y pieces
      dict set areas $area [list [expr {$sum + $length}] [expr {$sum_x + $length * ($x0 + $x1) / 2}] \
        [expr {$sum_y + $length * $centre_y}] [concat $pieces [list [list $y $x0 $x1]]]]
    }
    set chosen ""
    set chosen_count 0
    set largest ""
    set largest_free 0
    dict for {area values} $areas {
      set key $row,$column,$area
      if {[lindex $values 0] < 0.05 * $tile_width * $tile_height} {
        continue
      }
      if {[lindex $values 0] > $largest_free} {
        set largest $area
        set largest_free [lindex $values 0]
      }
      if {[dict exists $placed $key] && [lindex [dict get $placed $key] 0] > $chosen_count} {
        set chosen $area
        set chosen_count [lindex [dict get $placed $key] 0]
      }
    }
    if {$chosen eq ""} {
      set chosen $largest
    }
    if {$chosen eq ""} {
      continue
    }
    lassign [dict get $areas $chosen] sum sum_x sum_y pieces
    set centroid_x [expr {round($sum_x / $sum)}]
    set centroid_y [expr {round($sum_y / $sum)}]

    # Find the free point nearest the centroid, then the least crowded one around it
    set nearest ""
    set nearest_distance ""
    set points {}
    foreach piece $pieces {
      lassign $piece y x0 x1
      set centre_y [expr {$y + $::spare_row_height / 2}]
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        set distance [expr {hypot($x - $centroid_x, $centre_y - $centroid_y)}]
        lappend points [list $x $centre_y]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest [list $x $centre_y]
          set nearest_distance $distance
        }
      }
    }
    lassign $nearest near_x near_y
    set best ""
    set best_density ""
    foreach point $points {
      lassign $point x y
      if {hypot($x - $near_x, $y - $near_y) > $search} {
        continue
      }
      set here [local_density $x $y]
      if {$best eq "" || $here < $best_density} {
        set best $point
        set best_density $here
      }
    }
    lappend anchors [list $row $column $chosen {*}$best $best_density]
  }
}

# Lay out one group
# The cells fill rows of the group's area, nearest rows to the point first, each row about a third of the
# group's width and centred on the point.
proc group_slots {widths area x y} {
  set total [tcl::mathop::+ {*}$widths]
  set span [expr {max($total / 3, [tcl::mathfunc::max {*}$widths])}]
  set candidates {}
  foreach interval $::spare_free {
    lassign $interval interval_area interval_y x0 x1 row
    if {$interval_area ne $area || $x1 - $x0 < [tcl::mathfunc::max {*}$widths]} {
      continue
    }
    set gap [expr {abs($interval_y + $::spare_row_height / 2 - $y)}]
    set outside [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    lappend candidates [list [expr {$gap + $outside}] $interval]
  }
  set slots {}
  set index 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign [lindex $candidate 1] interval_area interval_y x0 x1 row
    set origin [[$row getBBox] xMin]
    set start [expr {round(max($x0, min($x - $span / 2, $x1 - $span)))}]
    set start [expr {$origin + int(ceil(double($start - $origin) / $::spare_site_width)) * $::spare_site_width}]
    set cursor $start
    while {$index < [llength $widths]} {
      set width [lindex $widths $index]
      if {$cursor + $width > $x1 || ($cursor > $start && $cursor + $width > $start + $span)} {
        break
      }
      lappend slots [list $cursor $interval_y [$row getOrient]]
      set cursor [expr {$cursor + $width}]
      incr index
    }
    if {$index == [llength $widths]} {
      return $slots
    }
  }
  error "spare cells: no room for a group at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Create the groups
# Logic spares have every input on a tie net of their own group, at most tie_fanout pins a net, and the outputs
# open. The flip-flop's D is tied low too; its clock, reset and scan enable come from the level's nets, and its
# scan input is left to the chain stitch.
set dont_touch {}
set logic_count 0
set tie_count 0
set flop_count 0
foreach anchor $anchors {
  lassign $anchor row column area x y crowding
  set prefix spare_g${row}_${column}

  # Create the cells and their tie nets, each tie cell ahead of the cells it feeds
  set members {}
  set tie_loads 0
  set tie_index 0
  set used {}
  foreach master [concat $logic_masters [list $flop_master]] {
    set short [string map {sg13g2_ {}} [$master getName]]
    dict incr used $short
    set inst [odb::dbInst_create $block $master ${prefix}_${short}_[expr {[dict get $used $short] - 1}]]
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$master eq $flop_master && $pin ne "D"} {
        continue
      }
      lappend inputs $pin
    }
    foreach pin $inputs {
      if {$tie_loads == 0 || $tie_loads == $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
        set tie_net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm $tie_pin] connect $tie_net
        lappend members $tie
        lappend dont_touch [$tie getName] [$tie_net getName]
        set tie_loads 0
        incr tie_index
        incr tie_count
      }
      [$inst findITerm $pin] connect $tie_net
      incr tie_loads
    }
    lappend members $inst
    if {$master eq $flop_master} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $reset_net
      [$inst findITerm SCE] connect $enable_net
      incr flop_count
    } else {
      lappend dont_touch [$inst getName]
      incr logic_count
    }
  }

  # Place the group and join a pin channel's fence
  set widths [lmap inst $members {[$inst getMaster] getWidth}]
  foreach inst $members slot [group_slots $widths $area $x $y] {
    lassign $slot slot_x slot_y orient
    $inst setOrient $orient
    $inst setLocation $slot_x $slot_y
    $inst setPlacementStatus PLACED
    if {$area ne "core"} {
      [lindex [lindex $fences $area] 1] addInst $inst
    }
  }
  puts [format "spare cells: %s at %.1f %.1f um in %s, density %.2f around it" $prefix [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$area eq "core" ? "the core" : [[[lindex [lindex $fences $area] 1] getRegion] getName]}] $crowding]
}

# Keep the logic spares and their tie nets from repair
# The flip-flops stay free, since the tree builder stops on a flip-flop that is marked.
set_dont_touch $dont_touch

# Join the new cells to the supplies
global_connect
puts "spare cells: [llength $anchors] groups, $logic_count logic cells, $tie_count tie cells, $flop_count flip-flops"
