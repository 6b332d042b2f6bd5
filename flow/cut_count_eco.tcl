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

# The header term's own inputs
# Its inverter already drives eight loads, sign-off's fanout limit, so the change rebuilds the term from the nor2b
# behind it: header term = not (not taken and header) = taken_n or not header.
set header_inverter [driver $header_net]
expect {[master_of $header_inverter] eq "sg13g2_inv_1"} "the header term is not an inverter's output"
set header_gate [driver [pin_net $header_inverter A]]
expect {[master_of $header_gate] eq "sg13g2_nor2b_1" || [master_of $header_gate] eq "sg13g2_nor2b_2"} \
  "the header term's inverter does not take a nor2b"
set taken_net [pin_net $header_gate A]
set header_word_net [pin_net $header_gate B_N]
puts "eco: enable [$enable_gate getName], header term [$header_net getName] from [$taken_net getName] and\
  [$header_word_net getName], done [$done_net getName]"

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

# Nets above Metal3, the wires that the change must leave in place, and the pins that they cover
# Clock nets and nets with wire on the TopMetal layers are held in place while the change is routed (below), so
# their Metal2 wire or Via1 over a spare's pin leaves that pin no way out. A spare is passed over where a quarter or
# more of a pin that the change uses is covered (half left a mux2 output with no access). The boxes are binned by
# 10 um.
set low_layers {Metal1 Metal2 Metal3}
set bin [expr {10 * $dbu}]
set high_nets [dict create]
set top_layers [dict create]
set fixed_nets [dict create]

proc highest_layer {net} {
  set top ""
  set top_level 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set via [$shape getTechVia]
    set layer [expr {$via eq "NULL" ? [$shape getTechLayer] : [$via getTopLayer]}]
    if {[$layer getRoutingLevel] > $top_level} {
      set top_level [$layer getRoutingLevel]
      set top [$layer getName]
    }
  }
  return $top
}
set pin_blocks [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set low_shapes {}
  set high 0
  set fixed [expr {[$net getSigType] eq "CLOCK"}]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set via [$shape getTechVia]
    set layer [expr {$via eq "NULL" ? [[$shape getTechLayer] getName] : [[$via getTopLayer] getName]}]
    if {$layer ni $low_layers} {
      set high 1
    } elseif {$layer in {Metal1 Metal2}} {
      lappend low_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    if {[string match Top* $layer]} {
      set fixed 1
    }
  }
  if {$high} {
    dict set high_nets [$net getName] 1
    dict set top_layers [$net getName] [highest_layer $net]
  }
  if {!$fixed} {
    continue
  }
  dict set fixed_nets [$net getName] 1
  foreach box $low_shapes {
    lassign $box x_min y_min x_max y_max
    for {set column [expr {$x_min / $bin}]} {$column <= $x_max / $bin} {incr column} {
      for {set row [expr {$y_min / $bin}]} {$row <= $y_max / $bin} {incr row} {
        dict lappend pin_blocks "$column,$row" [list {*}$box [$net getName]]
      }
    }
  }
}
puts "eco: [dict size $high_nets] nets with wire above Metal3, [dict size $fixed_nets] of them clock nets or on the TopMetal layers"

# Take each signal from a copy that lies on Metal1 to Metal3 where there is one
# The done flag has copies behind buffers and inverter pairs on the low layers; the state's "not idle" is state[0] or the nor2b that gives
# state[1] without state[0]. A wire above Metal3 that gains a load is routed anew there, which adds its masks.
proc buffered_copies {net {inverted 0} {want 0}} {
  set copies [expr {$inverted == $want ? [list $net] : {}}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* [master_of $inst]]} {
      lappend copies {*}[buffered_copies [pin_net $inst X] $inverted $want]
    } elseif {[string match sg13g2_inv_* [master_of $inst]]} {
      lappend copies {*}[buffered_copies [pin_net $inst Y] [expr {!$inverted}] $want]
    }
  }
  return $copies
}

proc nearest_low_copy {net anchor} {
  lassign $anchor x0 y0
  set best $net
  set best_distance ""
  foreach copy [buffered_copies $net] {
    if {[dict exists $::high_nets [$copy getName]]} {
      continue
    }
    lassign [centre [driver $copy]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# Spread the done loads over its copies
# Each new load takes the nearest copy on the low layers that stays within sign-off's fanout of 8; one copy alone
# read 1.17 ns of slew with the eight loads of the change.
foreach {list_name want} {done_copies 0 done_inverted_copies 1} {
  set $list_name {}
  foreach copy [buffered_copies $done_net 0 $want] {
    if {![dict exists $high_nets [$copy getName]]} {
      set loads 0
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      lappend $list_name [list $copy $loads]
    }
  }
}
expect {[llength $done_copies] > 0} "no copy of [$done_net getName] on the low layers"
proc done_for {inst {list_name done_copies}} {
  upvar #0 $list_name copies
  lassign [centre $inst] x0 y0
  set best ""
  set best_distance ""
  set index 0
  foreach entry $copies {
    lassign $entry copy loads
    if {$loads < 8} {
      lassign [centre [driver $copy]] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  expect {$best ne ""} "no copy of the done flag has room for another load"
  lassign [lindex $copies $best] copy loads
  lset copies $best [list $copy [expr {$loads + 1}]]
  lappend ::done_used $copy
  return $copy
}
set done_used {}
set busy_tap [lindex $state_nets 1]
foreach iterm [[lindex $state_nets 1] getITerms] {
  set inst [$iterm getInst]
  if {[master_of $inst] eq "sg13g2_nor2b_1" && [pin_net $inst A] eq [lindex $state_nets 0]
      && [pin_net $inst B_N] eq [lindex $state_nets 1] && ![dict exists $high_nets [[pin_net $inst Y] getName]]} {
    set busy_tap [pin_net $inst Y]
  }
}
puts "eco: [llength $done_copies] copies of the done flag and [llength $done_inverted_copies] inverted on the low layers, the second state term from [$busy_tap getName]"

proc pins_covered {inst pins} {
  foreach name $pins {
    set pin [[$inst findITerm $name] getBBox]
    set key "[expr {[$pin xCenter] / $::bin}],[expr {[$pin yCenter] / $::bin}]"
    if {![dict exists $::pin_blocks $key]} {
      continue
    }
    set area [expr {double([$pin dx]) * [$pin dy]}]
    set shut 0.0
    foreach box [dict get $::pin_blocks $key] {
      lassign $box x_min y_min x_max y_max name
      set width [expr {min($x_max, [$pin xMax]) - max($x_min, [$pin xMin])}]
      set height [expr {min($y_max, [$pin yMax]) - max($y_min, [$pin yMin])}]
      if {$width > 0 && $height > 0} {
        set shut [expr {$shut + double($width) * $height}]
      }
    }
    if {$shut >= 0.25 * $area} {
      return 1
    }
  }
  return 0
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
  if {![free_spare $inst]} {
    continue
  }
  dict lappend groups $group $inst
}
close $channel
puts "eco: [dict size $groups] spare groups in the map"


# Cells that can do each function, with the pins that take each input
# A nand2 with its inputs joined serves as an inverter and an a21oi with A1 and A2 joined as a NOR, so that a group
# that has run out of inv_1 or nor2_1 can still take a bit. An o21ai as inverter and an a22oi as NOR were tried and
# dropped: three joined inputs and two series pull-ups gave 0.95 ns of slew on a 100 um wire.
set functions {
  inverter {{sg13g2_inv_1 {a A} Y} {sg13g2_nand2_1 {a {A B}} Y}}
  nand     {{sg13g2_nand2_1 {a A b B} Y}}
  nor      {{sg13g2_nor2_1 {a A b B} Y} {sg13g2_a21oi_1 {a {A1 A2} b B1} Y}}
  aoi      {{sg13g2_a21oi_1 {a A1 b A2 c B1} Y}}
  mux      {{sg13g2_mux2_1 {low A0 high A1 select S} X}}
  clear    {{sg13g2_mux2_1 {low A0 select S} X}}
  aoi22    {{sg13g2_a22oi_1 {a A1 b A2 c B1 d B2} Y}}
  buffer   {{sg13g2_buf_2 {a A} X}}
}

# Take the nearest group that can do every gate of a set, each gate in its first usable cell
proc take_spares {anchor gates {dry 0}} {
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
    set substitutes 0
    foreach gate $gates {
      set found ""
      set rank 0
      foreach choice [dict get $::functions $gate] {
        lassign $choice cell pins output
        foreach inst $members {
          if {[master_of $inst] eq $cell && [lsearch -exact $taken $inst] < 0
              && ![pins_covered $inst [list $output {*}[concat {*}[dict values $pins]]]]} {
            set found [list $inst $pins $output]
            break
          }
        }
        if {$found ne ""} {
          break
        }
        incr rank
      }
      if {$found eq ""} {
        break
      }
      if {$rank > 0} {
        incr substitutes
      }
      lappend taken [lindex $found 0]
      lappend result $found
    }
    if {[llength $taken] == [llength $gates] && $dry} {
      return [list $distance $substitutes]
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
  if {$dry} {
    return ""
  }
  error "eco: no spare group can take $gates"
}

# Wire one spare
# Each used input leaves its tie net for the function's net; the output drives a net of its own.
set touched [dict create]
set used {}
set deferred {}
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
      if {[dict exists $::high_nets [$net getName]]} {
        lappend ::deferred $iterm $net
      } else {
        $iterm connect $net
      }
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
# cut = not idle and (stream reset or header taken): the enable's a21oi without the saturation term, on a header
# term of its own, buffered for the way to the count.
set cut_spares [take_spares [centre $enable_gate] {inverter nand nor aoi buffer}]
set taken_inverted [new_net eco_parser_taken]
set header_term [new_net eco_parser_header_term]
set idle_net [new_net eco_parser_idle]
set cut_net [new_net eco_packet_cut]
set cut_buffered [new_net eco_packet_cut_buffered]
wire_spare [lindex $cut_spares 0] [list a $taken_net] $taken_inverted
wire_spare [lindex $cut_spares 1] [list a $taken_inverted b $header_word_net] $header_term
wire_spare [lindex $cut_spares 2] [list a [lindex $state_nets 0] b $busy_tap] $idle_net
wire_spare [lindex $cut_spares 3] [list a $header_term b $live_net c $idle_net] $cut_net
wire_spare [lindex $cut_spares 4] [list a $cut_net] $cut_buffered

# Time the count's D pins as released
# The bits with the least setup slack take the nearest spares.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_FLOW_DIR)/cut_resistances.tcl
lef_cut_resistances $::env(TECH_LEF)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set order {}
for {set bit 0} {$bit < 8} {incr bit} {
  set path [find_timing_paths -to [get_pins "[[lindex $counts $bit] getName]/D"] -path_delay max]
  lappend order [list $bit [get_property $path slack]]
}
set order [lsort -real -index 1 $order]
puts "eco: setup slack at the count's D pins before the change: [join [lmap entry $order {format "bit %d %.3f ns" {*}$entry}] {, }]"

# Restart the count with each done word
# Bit 0 takes the cut in the done word's cycle, the other bits take 0: next = done ? {0, cut} : next of release 2.1.
# Bit 0 is a mux2 on done, or the same as an a22oi of (next, not done) and (cut, done) behind an inverter.
proc change_bit {bit {kind pair}} {
  global counts touched done_inverted_copies cut_buffered
  set count [lindex $counts $bit]
  set d_pin [$count findITerm D]
  set old_next [$d_pin getNet]
  set new_next [new_net "eco_cut_count_next_$bit"]
  if {$bit == 0} {
    # Take a mux2, or an a22oi and an inverter where their group is nearer by more than 20 um
    set mux_distance [lindex [take_spares [centre $count] {mux} 1] 0]
    set aoi_distance [expr {[llength $done_inverted_copies] ? [lindex [take_spares [centre $count] {aoi22 inverter} 1] 0] : ""}]
    if {$mux_distance ne "" && ($aoi_distance eq "" || $mux_distance <= $aoi_distance + 20.0)} {
      set spare [lindex [take_spares [centre $count] {mux}] 0]
      wire_spare $spare [list low $old_next high $cut_buffered select [done_for [lindex $spare 0]]] $new_next
    } else {
      lassign [take_spares [centre $count] {aoi22 inverter}] aoi inverter
      set inverted [new_net eco_cut_count_inverted_0]
      wire_spare $aoi [list a $old_next b [done_for [lindex $aoi 0] done_inverted_copies] c $cut_buffered \
        d [done_for [lindex $aoi 0]]] $inverted
      wire_spare $inverter [list a $inverted] $new_next
    }
  } elseif {$kind eq "clear"} {
    # A mux2 whose A1 stays on its tie net: next = done ? 0 : next of release 2.1
    set spare [lindex [take_spares [centre $count] {clear}] 0]
    wire_spare $spare [list low $old_next select [done_for [lindex $spare 0]]] $new_next
  } else {
    lassign [take_spares [centre $count] {inverter nor}] inverter nor
    set inverted [new_net "eco_cut_count_inverted_$bit"]
    wire_spare $inverter [list a $old_next] $inverted
    wire_spare $nor [list a $inverted b [done_for [lindex $nor 0]]] $new_next
  }
  dict set touched [$old_next getName] $old_next
  $d_pin disconnect
  $d_pin connect $new_next
}

# Give the spares to the bit that would end with the least slack first
# A bit takes a mux2 that clears it (one cell, with a buffered output) or an inverter and a NOR. Each round predicts
# every waiting bit's slack with the nearest group that can take each kind, at 12 ps an um of way to the group, 0.1
# ns more for a stand-in cell (nand2 or a21oi) and 0.3 ns less for the mux2's single stage, and serves the worst bit
# with its better kind. Release 2.2's first trials, with inverter and NOR alone, lost 1.8 ns on a bit whose group
# lay 130 um away, whose own xor2 drove the way there. Bit 0, with the most slack, goes last.
set slack_of [dict create]
foreach entry $order {
  dict set slack_of {*}$entry
}
set waiting [lsearch -all -inline -not -exact [lmap entry $order {lindex $entry 0}] 0]
while {[llength $waiting]} {
  set worst ""
  foreach bit $waiting {
    set anchor [centre [lindex $counts $bit]]
    set best ""
    lassign [take_spares $anchor {inverter nor} 1] distance substitutes
    if {$distance ne ""} {
      set best [list [expr {[dict get $slack_of $bit] - 0.012 * $distance - 0.1 * $substitutes}] pair]
    }
    set distance [lindex [take_spares $anchor {clear} 1] 0]
    if {$distance ne ""} {
      set predicted [expr {[dict get $slack_of $bit] - 0.012 * $distance + 0.3}]
      if {$best eq "" || $predicted > [lindex $best 0]} {
        set best [list $predicted clear]
      }
    }
    expect {$best ne ""} "no spare group can take bit $bit"
    if {$worst eq "" || [lindex $best 0] < [lindex $worst 1]} {
      set worst [list $bit {*}$best]
    }
  }
  lassign $worst bit predicted kind
  puts "eco: bit $bit next, [format %.3f $predicted] ns predicted with a [expr {$kind eq "clear" ? "mux2" : "inverter and NOR"}]"
  change_bit $bit $kind
  set waiting [lsearch -all -inline -not -exact $waiting $bit]
}
change_bit 0
puts "eco: [llength $used] spare cells used"

# Route the changed nets again
# Nets that only gain a load keep their wires, and the router joins the new pins to them. The others lose theirs:
# the tie nets, the next-state nets that no longer reach the count, and the new nets. Every changed net is held to
# Metal2 and Metal3, so that the change needs the fewest masks, apart from those that keep their wires: held there,
# they were routed anew and lost their Metal4.
set extended [list {*}[lsort -unique $done_used] $taken_net $header_word_net $live_net [lindex $state_nets 0] $busy_tap]
set extended_names [lmap net $extended {$net getName}]
set routed [lsort [dict keys $touched]]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [lsearch -exact $extended_names [$net getName]] < 0} {
    odb::dbWire_destroy $wire
  }
}
set confined {}
dict for {name net} $touched {
  if {$name ni $extended_names} {
    lappend confined $net
  }
}
net_layers $confined Metal2 Metal3
puts "eco: [llength $routed] nets to route, [llength $extended] of them keep their wires"
global_route -end_incremental

# Join the loads on wires above Metal3 after the global route
# A net whose pins change in the incremental session gets new guides, and its old wire goes where it leaves them.
# Joined now, such a net keeps its wire and the detailed router adds the branch.
foreach {iterm net} $deferred {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch 1
}
puts "eco: [expr {[llength $deferred] / 2}] pins joined to nets with wire above Metal3 after the global route"

# Hold the clock nets and the TopMetal wires
# The detailed router moves routed neighbours to make way, the clock trunks among them. Every clock net and net on
# the TopMetal layers gets a copy of its wire as special wiring and is marked special while the router runs, so that
# the router takes it as fixed. Its own wire is detached meanwhile, since the two side by side read as shorts, and
# the copy goes again afterwards. Held only where it crossed the changed nets' guides, one trunk 8 um from its
# driver gained 1.3 um of Metal2 and Metal3 (trial eco2-26). Other nets stay free and are kept to the layers that
# they reach. Holding every net with wire above Metal3 as well kept Metal4 and Metal5 nearly whole but left the
# route unable to close (17 to 50 violations after 30 passes).
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set via [$shape getTechVia]
    lappend shapes [list [expr {$via eq "NULL" ? [[$shape getTechLayer] getName] : [$via getName]}] \
      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

# Boxes where the changed nets will run: their global-route guides, one gcell wider on each side, binned by 10 um
set guide_bins [dict create]
set x_low ""
foreach net [dict values $touched] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set grow [expr {[$box dx]}]
    set guide_box [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
      [expr {[$box yMax] + $grow}]]
    lassign $guide_box x_min y_min x_max y_max
    for {set column [expr {$x_min / $bin}]} {$column <= $x_max / $bin} {incr column} {
      for {set row [expr {$y_min / $bin}]} {$row <= $y_max / $bin} {incr row} {
        dict lappend guide_bins "$column,$row" $guide_box
      }
    }
    if {$x_low eq ""} {
      lassign $guide_box x_low y_low x_high y_high
    } else {
      set x_low [expr {min($x_low, $x_min)}]
      set y_low [expr {min($y_low, $y_min)}]
      set x_high [expr {max($x_high, $x_max)}]
      set y_high [expr {max($y_high, $y_max)}]
    }
  }
}
expect {$x_low ne ""} "the changed nets have no global-route guides"

proc on_guides {shape} {
  for {set column [expr {[$shape xMin] / $::bin}]} {$column <= [$shape xMax] / $::bin} {incr column} {
    for {set row [expr {[$shape yMin] / $::bin}]} {$row <= [$shape yMax] / $::bin} {incr row} {
      if {![dict exists $::guide_bins "$column,$row"]} {
        continue
      }
      foreach box [dict get $::guide_bins "$column,$row"] {
        lassign $box x_min y_min x_max y_max
        if {[$shape xMax] >= $x_min && [$shape xMin] <= $x_max && [$shape yMax] >= $y_min && [$shape yMin] <= $y_max} {
          return 1
        }
      }
    }
  }
  return 0
}

set held [dict create]
set detached [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name [dict keys $fixed_nets] {
  set net [$block findNet $name]
  if {[dict exists $touched $name]} {
    continue
  }
  dict set held [$net getName] [wire_shapes $net]
  set copy [odb::dbSWire_create $net ROUTED]
  set rule [$net getNonDefaultRule]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set via [$shape getTechVia]
    if {$via ne "NULL"} {
      set origin_box [$via getBBox]
      odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$origin_box xMin]}] [expr {[$shape yMin] - [$origin_box yMin]}] NONE
      continue
    }
    # Widen a trunk's copy by the rule's extra spacing, which special wiring does not carry
    set layer [$shape getTechLayer]
    set grow 0
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
      set grow [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
    }
    odb::dbSBox_create $copy $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
      [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
  }
  set wire [$net getWire]
  $wire detach
  dict set detached [$net getName] $wire
  $net setSpecial
}
# Keep the free nets nearby to the layers that they use, where the router moves them
# Unheld, a net that had reached Metal4 came back up to TopMetal1 (trial eco2-24).
set free_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched $name]} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape xMax] >= $x_low && [$shape xMin] <= $x_high && [$shape yMax] >= $y_low && [$shape yMin] <= $y_high} {
      dict lappend free_nets [expr {[dict exists $top_layers $name] ? [dict get $top_layers $name] : "Metal3"}] $net
      break
    }
  }
}
dict for {top nets} $free_nets {
  net_layers $nets Metal2 $top
}

puts "eco: [dict size $held] nets held; free nets kept to their layers within [format {%.1f %.1f %.1f %.1f} \
  [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]] um"

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -bridge_antennas

# Free the held nets and check that their wires stand as they were
set moved 0
dict for {name shapes} $held {
  set net [$block findNet $name]
  foreach copy [$net getSWires] {
    odb::dbSWire_destroy $copy
  }
  $net clearSpecial
  [dict get $detached $name] attach $net
  if {[wire_shapes $net] ne $shapes} {
    puts "eco: the router moved the wire of held net $name"
    incr moved
  }
}
expect {$moved == 0} "$moved held nets were routed again"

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

# Time the change on its extracted wires
# The platform's RC script sets every via at a tenth of the LEF's resistance, which the LEF's cut values undo, so
# that the extraction reads the wires as sign-off does (runs/parasitics-flow-vs-signoff.rst).
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_FLOW_DIR)/cut_resistances.tcl
lef_cut_resistances $::env(TECH_LEF)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set timing_report $::env(REPORTS_DIR)/5_eco_timing.rpt
close [open $timing_report w]
set count_pins [get_pins [lmap count $counts {string cat [$count getName] /D}]]
foreach kind {max min} {
  tee -quiet -append -file $timing_report [list report_checks -to $count_pins -path_delay $kind -group_path_count 8 \
    -fields {slew cap} -digits 3]
  tee -quiet -append -file $timing_report [list report_worst_slack -$kind -digits 3]
}
tee -quiet -append -file $timing_report [list report_check_types -max_slew -max_capacitance -violators]
puts "eco: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns on extracted wires"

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
