# Cut-count ECO on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(ECO_LAYERS_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep a record of every cell as it stands
# The change may touch no cell's master, place or orientation, fill included, and add or remove none.
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set start_cells [cell_record]
puts "eco: [dict size $start_cells] cells in the release database"

# Find each register by its RTL name
# Cell names carry the register's name with synthesis's suffix ($_DFFE_PP0P_ and the like).
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name -> base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the release database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco: $message"
  }
}

# Nets that the change reads
# The done word's register restarts the count. The parser's state and the count's enable give the cut itself: the
# enable is cut and not saturated, and synthesis built it as one a21oi whose A1 and A2 hold the header-or-reset term
# of the cut and whose B1 adds the idle state and the saturation.
set done_net [pin_net [register u_search.u_control.search_done] Q]
set state_nets [list [pin_net [register {u_front.u_parser.state[0]}] Q] [pin_net [register {u_front.u_parser.state[1]}] Q]]
set live_net [pin_net [register u_resets.u_stream_live.stage2] Q]

set counts {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend counts [register "u_front.u_parser.cut_count\[$bit\]"]
}
set first_next [driver [pin_net [lindex $counts 0] D]]
expect {[master_of $first_next] eq "sg13g2_xor2_1"} "bit 0's next state is not an xor2 of the count and its enable"
set enable_net NULL
foreach pin {A B} {
  set net [pin_net $first_next $pin]
  if {$net ne [pin_net [lindex $counts 0] Q]} {
    set enable_net $net
  }
}
set enable_gate [driver $enable_net]
while {[string match sg13g2_buf_* [master_of $enable_gate]]} {
  set enable_gate [driver [pin_net $enable_gate A]]
}
expect {[master_of $enable_gate] eq "sg13g2_a21oi_1"} "the count's enable is not an a21oi ([master_of $enable_gate])"
expect {[pin_net $enable_gate A2] eq $live_net} "the count's enable does not read stream_live at A2"
set idle_gate [driver [pin_net $enable_gate B1]]
expect {[master_of $idle_gate] eq "sg13g2_o21ai_1"} "the enable's B1 is not the o21ai of state and saturation"
expect {[lsort [list [pin_net $idle_gate A1] [pin_net $idle_gate A2]]] eq [lsort $state_nets]} \
  "the o21ai of the enable does not read the parser's state"
set header_net [pin_net $enable_gate A1]
puts "eco: enable [$enable_gate getName], header-or-reset term [$header_net getName], done [$done_net getName]"

# Spare cells by group, from the spare map
# A spare is free while every input sits on its group's tie net and its output drives nothing.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set groups [dict create]
set channel [open $::env(ECO_SPARE_MAP)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
    continue
  }
  lassign [split $line ,] name cell x y group
  set inst [$block findInst $name]
  expect {$inst ne "NULL"} "spare $name of the map is not in the database"
  expect {[master_of $inst] eq $cell} "spare $name is [master_of $inst], the map says $cell"
  if {[free_spare $inst]} {
    dict lappend groups $group $inst
  }
}
close $channel
puts "eco: [dict size $groups] spare groups in the map"

proc group_centre {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Cells that can do each function, with the pins that take each input
# A nand2 or an o21ai with its inputs joined serves as an inverter, and an a21oi or an a22oi with the inputs of each
# AND joined as a NOR, so that a group that has run out of inv_1 or nor2_1 can still take a bit.
set functions {
  inverter {{sg13g2_inv_1 {a A} Y} {sg13g2_nand2_1 {a {A B}} Y} {sg13g2_o21ai_1 {a {A1 A2 B1}} Y}}
  nor      {{sg13g2_nor2_1 {a A b B} Y} {sg13g2_a21oi_1 {a {A1 A2} b B1} Y} {sg13g2_a22oi_1 {a {A1 A2} b {B1 B2}} Y}}
  aoi      {{sg13g2_a21oi_1 {a A1 b A2 c B1} Y}}
  mux      {{sg13g2_mux2_1 {low A0 high A1 select S} X}}
  buffer   {{sg13g2_buf_2 {a A} X}}
}

# Take the nearest group that can do every gate of a set, each gate in its first usable cell
proc take_spares {anchor gates} {
  lassign $anchor x0 y0
  set ranked {}
  dict for {group members} $::groups {
    if {![llength $members]} {
      continue
    }
    lassign [group_centre $members] x y
    lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $group]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance group
    set members [dict get $::groups $group]
    set taken {}
    set result {}
    foreach gate $gates {
      set found ""
      foreach choice [dict get $::functions $gate] {
        lassign $choice cell pins output
        foreach inst $members {
          if {[master_of $inst] eq $cell && [lsearch -exact $taken $inst] < 0} {
            set found [list $inst $pins $output]
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        break
      }
      lappend taken [lindex $found 0]
      lappend result $found
    }
    if {[llength $taken] == [llength $gates]} {
      foreach inst $taken {
        set index [lsearch -exact $members $inst]
        set members [lreplace $members $index $index]
      }
      dict set ::groups $group $members
      puts "eco: group $group, [format %.1f $distance] um from the logic: [join [lmap inst $taken {$inst getName}] {, }]"
      return $result
    }
  }
  error "eco: no spare group can take $gates"
}

# Wire one spare
# Each used input leaves its tie net for the function's net; the output drives a net of its own.
set touched [dict create]
set used {}
# The spares and their tie nets are dont_touch, which the database enforces on a connection too, so each is freed
# for its edit and marked again after it.
proc wire_spare {spare inputs output_net} {
  lassign $spare inst pins output
  $inst setDoNotTouch 0
  foreach {role net} $inputs {
    foreach pin [dict get $pins $role] {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      dict set ::touched [$tie getName] $tie
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
      $iterm connect $net
    }
    dict set ::touched [$net getName] $net
  }
  [$inst findITerm $output] connect $output_net
  $inst setDoNotTouch 1
  dict set ::touched [$output_net getName] $output_net
  lappend ::used [list [$inst getName] [master_of $inst] {*}[centre $inst]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  expect {$net ne "NULL"} "cannot make net $name"
  return $net
}

global_route -start_incremental

# Form the cut near the parser
# cut = not idle and (stream reset or header taken): the enable's a21oi without the saturation term, buffered for
# the way to the count.
set cut_spares [take_spares [centre $enable_gate] {nor aoi buffer}]
set idle_net [new_net eco_parser_idle]
set cut_net [new_net eco_packet_cut]
set cut_buffered [new_net eco_packet_cut_buffered]
wire_spare [lindex $cut_spares 0] [list a [lindex $state_nets 0] b [lindex $state_nets 1]] $idle_net
wire_spare [lindex $cut_spares 1] [list a $header_net b $live_net c $idle_net] $cut_net
wire_spare [lindex $cut_spares 2] [list a $cut_net] $cut_buffered

# Restart the count with each done word
# Bit 0 takes the cut in the done word's cycle, the other bits take 0: next = done ? {0, cut} : next of release 2.1.
for {set bit 0} {$bit < 8} {incr bit} {
  set count [lindex $counts $bit]
  set d_pin [$count findITerm D]
  set old_next [$d_pin getNet]
  set new_next [new_net "eco_cut_count_next_$bit"]
  if {$bit == 0} {
    set spare [lindex [take_spares [centre $count] {mux}] 0]
    wire_spare $spare [list low $old_next high $cut_buffered select $done_net] $new_next
  } else {
    lassign [take_spares [centre $count] {inverter nor}] inverter nor
    set inverted [new_net "eco_cut_count_inverted_$bit"]
    wire_spare $inverter [list a $old_next] $inverted
    wire_spare $nor [list a $inverted b $done_net] $new_next
  }
  dict set touched [$old_next getName] $old_next
  $d_pin disconnect
  $d_pin connect $new_next
}
puts "eco: [llength $used] spare cells used"

# Route the changed nets again
# Their wires go, and the router lays them anew on Metal2 and Metal3, so that the change needs the fewest masks.
set routed [lsort [dict keys $touched]]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
net_layers [dict values $touched] Metal2 Metal3
puts "eco: [llength $routed] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -bridge_antennas

# Hold the base layers
set end_cells [cell_record]
set changed 0
dict for {name record} $start_cells {
  if {![dict exists $end_cells $name]} {
    puts "eco: cell $name is gone"
    incr changed
  } elseif {[dict get $end_cells $name] ne $record} {
    puts "eco: cell $name changed from $record to [dict get $end_cells $name]"
    incr changed
  }
}
dict for {name record} $end_cells {
  if {![dict exists $start_cells $name]} {
    puts "eco: cell $name is new"
    incr changed
  }
}
expect {$changed == 0} "$changed cells added, removed, moved or changed"

# Check the wiring
source $::env(ROUTE_CHECK_TCL)
set violations [route_check_violations $::env(REPORTS_DIR)/5_eco_check.rpt $::env(LOG_DIR)/5_eco_check.log]
expect {$violations == 0} "$violations routing violations or opens left"
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.rpt

# Report the change
set report [open $::env(REPORTS_DIR)/5_eco_cut_count.rpt w]
puts $report "# spare cells used: instance, cell, x um, y um"
foreach entry $used {
  puts $report [join $entry ,]
}
puts $report "# nets routed again"
foreach name $routed {
  puts $report $name
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: [llength $used] spares, [llength $routed] nets routed again, no cell moved"
