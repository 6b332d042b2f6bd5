# Floorplan from the design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set facts_path $::env(RESULTS_DIR)/floorplan_facts.json
set plan_path $::env(RESULTS_DIR)/floorplan_plan.tcl
puts "floorplan: reading the design"

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {rect dbu} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} \
    [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}

# Find the macros and the edge that holds their signal pins
set macro_items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set sums {0.0 0.0 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    lassign $sums sum_x sum_y count
    set sums [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [incr count]]
  }
  lassign $sums sum_x sum_y count
  set side none
  if {$count > 0} {
    set dx [expr {$sum_x / $count / $width - 0.5}]
    set dy [expr {$sum_y / $count / $height - 0.5}]
    if {abs($dx) > abs($dy)} {
      set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy > 0 ? "north" : "south"}]
    }
  }
  lappend macro_items [format {{"name": %s, "master": %s, "width": %.3f, "height": %.3f, "pin_side": "%s"}} \
    [json_string [$inst getName]] [json_string [$master getName]] $width $height $side]
}

# List the signal ports
set port_items {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend port_items [format {{"name": %s, "direction": "%s"}} [json_string [$bterm getName]] [$bterm getIoType]]
}

# Find the pass-through stages by their connections
# Stage 1 holds the cells that the pt_in ports drive, stage 2 those that stage 1 drives, each with the clock
# gate that its valid opens.
proc loads_of_net {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc stage_after {cells} {
  set next {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach load [loads_of_net [$iterm getNet]] {
          if {[[$load getMaster] isSequential] || [string match *gcp* [[$load getMaster] getName]]} {
            lappend next $load
          }
        }
      }
    }
  }
  return [lsort -unique $next]
}

set stage_items {}
if {[$block findBTerm pt_in_valid] ne "NULL"} {
  set first {}
  foreach bterm [$block getBTerms] {
    if {[string match pt_in_* [$bterm getName]]} {
      foreach load [loads_of_net [$bterm getNet]] {
        if {[[$load getMaster] isSequential] || [string match *gcp* [[$load getMaster] getName]]} {
          lappend first $load
        }
      }
    }
  }
  set first [lsort -unique $first]
  set second [stage_after $first]
  foreach {stage cells} [list stage1 $first stage2 $second] {
    set names [lmap inst $cells {json_string [$inst getName]}]
    lappend stage_items "\"$stage\": \[[join $names {, }]\]"
  }
}

# Find the ports behind each SRAM's inputs
# Up to two registers or buffers back, so that the segment buffer is known by the ports that write it.
proc ports_behind {inst} {
  set found {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net [lsort -unique $frontier] {
      foreach bterm [$net getBTerms] {
        lappend found [regsub {\[\d+\]$} [$bterm getName] {}]
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set input [$cell findITerm D]
        if {$input eq "NULL" && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          set input [$cell findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Find the cells that belong at each SRAM's pins
# The registers that take its read data, and the tie cells that hold its unused inputs.
set pin_cell_items {}
set feed_items {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set members {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [loads_of_net $net] {
        if {[[$load getMaster] isSequential]} {
          lappend members [json_string [$load getName]]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
          lappend members [json_string [[$other getInst] getName]]
        }
      }
    }
  }
  lappend pin_cell_items "[json_string [$inst getName]]: \[[join [lsort -unique $members] {, }]\]"
  set ports [lmap port [ports_behind $inst] {json_string $port}]
  lappend feed_items "[json_string [$inst getName]]: \[[join $ports {, }]\]"
}

# Write the facts
set row [lindex [$block getRows] 0]
set site [$row getSite]
set channel [open $facts_path w]
puts $channel "{"
puts $channel "  \"level\": [json_string $::env(DESIGN_NAME)],"
puts $channel "  \"die\": [json_box [$block getDieArea] $dbu],"
puts $channel "  \"core\": [json_box [$block getCoreArea] $dbu],"
puts $channel "  \"row_height\": [expr {[$site getHeight] / double($dbu)}],"
puts $channel "  \"site_width\": [expr {[$site getWidth] / double($dbu)}],"
puts $channel "  \"segment_ports\": [json_string [expr {[info exists ::env(SEGMENT_BUFFER_PORTS)] ? $::env(SEGMENT_BUFFER_PORTS) : {}}]],"
puts $channel "  \"macro_inputs\": {[join $feed_items {, }]},"
puts $channel "  \"corridor_um\": [expr {[info exists ::env(CORRIDOR_WIDTH)] ? $::env(CORRIDOR_WIDTH) : 0}],"
puts $channel "  \"channel_um\": [expr {[info exists ::env(CHANNEL_HEIGHT)] ? $::env(CHANNEL_HEIGHT) : 0}],"
puts $channel "  \"stage_band_um\": [expr {[info exists ::env(STAGE_BAND_HEIGHT)] ? $::env(STAGE_BAND_HEIGHT) : 0}],"
puts $channel "  \"pass_through\": {[join $stage_items {, }]},"
puts $channel "  \"pin_cells\": {[join $pin_cell_items {, }]},"
puts $channel "  \"macros\": \[\n    [join $macro_items ",\n    "]\n  \],"
puts $channel "  \"ports\": \[\n    [join $port_items ",\n    "]\n  \]"
puts $channel "}"
close $channel
puts "floorplan: [llength $macro_items] macros, [llength $port_items] ports written to $facts_path"

# Compute the plan
exec $::env(PYTHON_EXE) $::env(PROJECT_FLOW_DIR)/floorplan.py $facts_path $::env(PROJECT_FLOW_DIR)/tracks.tcl $plan_path >@ stdout 2>@ stderr

proc place_fixed_macro {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc place_edge_pin {name layer x y {size {}}} {
  if {[llength $size]} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

proc fence_group {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst [$block findInst $member]
  }
}

# Apply the plan
source $plan_path
puts "floorplan: plan applied"
