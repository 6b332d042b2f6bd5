# Core reset buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout $::env(RESET_TREE_MAX_FANOUT)
set max_slew $::env(RESET_TREE_MAX_SLEW)
set span_limit $::env(RESET_TREE_SPAN)
set buffer_cells $::env(RESET_TREE_BUFFERS)
set record_file $::env(RESULTS_DIR)/reset_tree.txt

proc reset_tree_is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc reset_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the root
# Each reset pin is traced up through buffers to the first other driver, and the net that the most pins reach
# is the core reset. Reset pins that are tied off reach a tie cell of their own.
set reached {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  while {[set driver [reset_tree_driver $net]] ne "NULL" && [reset_tree_is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr reached [$net getName]
}
set root_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $reached] 0]
set root [$block findNet $root_name]
set root_driver [reset_tree_driver $root]
if {$root_driver eq "NULL"} {
  error "reset tree: the root net $root_name has no driving cell"
}
set root_cell [[[$root_driver getInst] getMaster] getName]
if {[string match *tie* $root_cell]} {
  error "reset tree: the most reset pins are tied off ($root_name, $root_cell)"
}
puts "reset tree: root net $root_name from [[$root_driver getInst] getName] ($root_cell),\
  [dict get $reached $root_name] reset pins"

# Take the old buffers off the root
# Their loads move onto the root net, then each buffer and its net are deleted.
proc reset_tree_flatten {net root} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[reset_tree_is_buffer $inst]} {
      set below [[$inst findITerm X] getNet]
      if {[llength [$below getBTerms]]} {
        error "reset tree: [$inst getName] on the reset also drives a port"
      }
      incr removed [reset_tree_flatten $below $root]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      incr removed
    } elseif {$net ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  return $removed
}
set removed [reset_tree_flatten $root $root]
puts "reset tree: removed $removed buffers"

# Collect the sinks
set sinks {}
set kinds {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $x $y $iterm]
  dict incr kinds "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
}
if {[llength [$root getBTerms]]} {
  error "reset tree: the root net $root_name also reaches a port"
}
dict for {kind count} $kinds {
  puts "reset tree: $count sinks on $kind"
}

# Split points into groups of at most a given size
# Each cut runs across the longer side of the points' bounding box and divides the groups that are still to be
# formed evenly between both halves, so every group comes out nearly full.
proc reset_tree_bisect {points capacity} {
  set count [llength $points]
  if {$count <= $capacity} {
    return [list $points]
  }
  set groups [expr {($count + $capacity - 1) / $capacity}]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {int(round(double($count) * $low_groups / $groups))}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  return [concat [reset_tree_bisect [lrange $sorted 0 [expr {$low_count - 1}]] $capacity] \
    [reset_tree_bisect [lrange $sorted $low_count end] $capacity]]
}

proc reset_tree_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Cluster the sinks, then each level's buffers, up to one group for the root buffer
# Level groups are kept from the sinks upwards; a point above the sinks carries its group's index.
set levels {}
set points $sinks
while {1} {
  set groups [reset_tree_bisect $points $max_fanout]
  lappend levels $groups
  if {[llength $groups] == 1} {
    break
  }
  set points {}
  set index 0
  foreach group $groups {
    lappend points [concat [reset_tree_centroid $group] $index]
    incr index
  }
}

# Place a buffer with its centre at a point inside the core
proc reset_tree_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block [string map {reset_tree_buf reset_tree_net} $name]]
  $output setSigType SIGNAL
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Plan the trunk from the root's driver to the root buffer
# The bypass multiplexer sits by the pins, far from the sinks. A chain of strong trunk buffers, the first beside
# the multiplexer, brings the reset to the root buffer at its cluster's centroid in spans of at most
# RESET_TREE_SPAN. One weaker buffer driving the whole trunk left it open to crosstalk: switching neighbours could
# pulse the reset by two thirds of the supply, by the design repair's estimate.
lassign [$root_driver getAvgXY] found source_x source_y
if {!$found} {
  lassign [[$root_driver getInst] getLocation] source_x source_y
}
lassign [reset_tree_centroid [lindex $levels end 0]] root_x root_y
set distance [expr {abs($root_x - $source_x) + abs($root_y - $source_y)}]
set spans [expr {max(1, int(ceil(double($distance) / ($span_limit * $dbu))))}]
set depth [expr {$spans + [llength $levels]}]
puts "reset tree: [llength $sinks] sinks, trunk of [format %.0f [expr {double($distance) / $dbu}]] um in $spans\
  spans, $depth levels of buffers"

# Build the trunk
set first_cell [lindex $buffer_cells 0]
set trunk_cell $::env(RESET_TREE_TRUNK_BUFFER)
set tree_buffers [dict create]
set input $root
for {set span 0} {$span < $spans} {incr span} {
  set x [expr {round($source_x + double($root_x - $source_x) * $span / $spans)}]
  set y [expr {round($source_y + double($root_y - $source_y) * $span / $spans)}]
  set buffer [reset_tree_buffer reset_tree_buf_[expr {$span + 1}]_0 $trunk_cell $x $y $input]
  dict lappend tree_buffers [expr {$span + 1}] $buffer
  set input [[$buffer findITerm X] getNet]
}

# Build the cluster levels from the top down, each buffer at its group's centroid
# The root buffer hangs on the trunk; below it, group j of a level hangs on the net of the buffer whose group
# holds point j.
set parents [list $input]
for {set level [expr {[llength $levels] - 1}]} {$level >= 0} {incr level -1} {
  set tree_level [expr {$depth - $level}]
  set groups [lindex $levels $level]
  set below [expr {$level > 0 ? [llength [lindex $levels [expr {$level - 1}]]] : 0}]
  set next_parents [lrepeat $below NULL]
  set index 0
  foreach group $groups {
    lassign [reset_tree_centroid $group] x y
    set buffer [reset_tree_buffer reset_tree_buf_${tree_level}_$index $first_cell $x $y [lindex $parents $index]]
    set output [[$buffer findITerm X] getNet]
    dict lappend tree_buffers $tree_level $buffer
    foreach point $group {
      if {$level == 0} {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
      } else {
        lset next_parents [lindex $point 2] $output
      }
    }
    incr index
  }
  set parents $next_parents
}

# Worst slew at the loads of a net, and of a buffer's output
proc reset_tree_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc reset_tree_slew {inst} {
  return [reset_tree_net_slew [get_nets [[[$inst findITerm X] getNet] getName]]]
}

# Size the buffers for their loads, from the leaves up
# A buffer takes the next strength while its output slew misses the aim, so every level above sees the input
# loads of the finished level below.
set cell_order $buffer_cells
for {set level $depth} {$level >= 1} {incr level -1} {
  set changed 1
  while {$changed} {
    set changed 0
    estimate_parasitics -placement
    foreach buffer [dict get $tree_buffers $level] {
      set position [lsearch -exact $cell_order [[$buffer getMaster] getName]]
      if {[reset_tree_slew $buffer] > $max_slew && $position < [llength $cell_order] - 1} {
        $buffer swapMaster [$db findMaster [lindex $cell_order [expr {$position + 1}]]]
        set changed 1
      }
    }
  }
}
estimate_parasitics -placement

# Keep the tree from repair
set tree_names [lmap buffer [concat {*}[dict values $tree_buffers]] {$buffer getName}]
set_dont_touch [get_cells $tree_names]
set_dont_touch [get_nets -of_objects [get_pins [lmap name $tree_names {string cat $name /*}]]]

# Record the tree as built
# One line a buffer: level, name, cell, input net, output net, loads and worst slew at the loads (ns, estimated
# at placement). The final layout is checked against it.
set channel [open $record_file w]
puts $channel "root $root_name [[$root_driver getInst] getName] $root_cell [llength $sinks]"
set worst_slew [reset_tree_net_slew [get_nets -of_objects [get_pins reset_tree_buf_1_0/A]]]
puts $channel "net 0 $root_name [llength [$root getITerms]] [format %.3f $worst_slew]"
dict for {level buffers} $tree_buffers {
  set cells {}
  set fanouts {}
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads [expr {[llength [$output getITerms]] - 1}]
    set slew [reset_tree_slew $buffer]
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $channel "buffer $level [$buffer getName] [[$buffer getMaster] getName] [$input getName] [$output getName]\
      $loads [format %.3f $slew]"
    dict incr cells [[$buffer getMaster] getName]
    lappend fanouts $loads
  }
  puts "reset tree: level $level, [llength $buffers] buffers ($cells), loads\
    [tcl::mathfunc::min {*}$fanouts] to [tcl::mathfunc::max {*}$fanouts]"
}
close $channel
puts "reset tree: [llength [concat {*}[dict values $tree_buffers]]] buffers, worst slew [format %.3f $worst_slew] ns\
  at placement, aim $max_slew ns"
if {$worst_slew > $max_slew} {
  error "reset tree: a slew of [format %.3f $worst_slew] ns misses the aim of $max_slew ns with the strongest buffer"
}
