# Search stop ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_LOGIC_TCL)

# Find each register by its RTL name
# Cell names carry the register's name with synthesis's suffix ($_DFF_PP0_ and the like).
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name -> base]} {
    dict set registers $base $inst
  }
}
puts "eco: [dict size $registers] registers in the release database"

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the release database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# Follow a net back through plain buffers to the logic that drives it
# Gives the logic's net and the input pin of the first buffer on the way, or "" where there is no buffer.
proc logic_net {net} {
  set first ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list $net $first]
    }
    set first [$driver findITerm A]
    set net [pin_net $driver A]
  }
}

# Register pins that the new logic reads and drives
# Q reads a register, D reads the next state that release 1.1 gives it and drives the new one, and ROOT reads the
# logic ahead of the buffers that feed the register's D pin and its neighbours, and drives those buffers.
set port_map {
  write_valid            {Q u_front.u_parser.write_valid}
  write_addr             {Q u_front.u_parser.write_addr}
  write_value_1          {Q u_front.u_parser.value_low[1]}
  request                {Q u_search.u_control.request}
  search_waiting         {Q u_search.u_control.search_waiting}
  running                {Q u_search.u_control.running}
  frozen                 {Q u_search.u_control.frozen}
  reset_age_3            {Q u_search.u_control.reset_age[3]}
  quiet                  {Q u_search.u_control.quiet}
  passes_start           {Q u_search.u_control.passes_start}
  search_done            {Q u_search.u_control.search_done}
  records                {Q u_search.u_merge.records}
  merge_state            {Q u_search.u_merge.state}
  despread_busy          {Q u_search.u_despreader.busy}
  despread_done          {Q u_search.u_despreader.done}
  interpolator_busy      {Q u_search.u_interpolator.busy}
  detection_valid        {Q u_search.u_format.detection_valid}
  report_count_4         {Q u_front.u_report.count[4]}
  sequencer_running      {Q u_search.u_sequencer.running}
  pass_cycle             {Q u_search.u_sequencer.pass_cycle}
  pass_index             {Q u_search.u_sequencer.pass_index}
  search_done_next       {D u_search.u_control.search_done}
  running_next           {D u_search.u_control.running}
  search_waiting_next    {D u_search.u_control.search_waiting}
  sequencer_running_next {D u_search.u_sequencer.running}
  code_load_next         {D u_search.u_sequencer.code_load}
  pass_start_next        {D u_search.u_sequencer.pass_start}
  pass_last_next         {D u_search.u_sequencer.pass_last}
  done_type_bit          {ROOT u_front.u_report.g_entry[0].stored[28]}
  search_done_d          {D u_search.u_control.search_done}
  running_d              {D u_search.u_control.running}
  search_waiting_d       {D u_search.u_control.search_waiting}
  sequencer_running_d    {D u_search.u_sequencer.running}
  code_load_d            {D u_search.u_sequencer.code_load}
  pass_last_d            {D u_search.u_sequencer.pass_last}
  stopped_type_bit       {ROOT u_front.u_report.g_entry[0].stored[28]}
  stop                   {NEW u_search.u_control.stop}
  stop_pending           {NEW u_search.u_control.stop_pending}
  stop_held              {NEW u_search.u_control.stop_held}
  stop_ended             {NEW u_search.u_control.stop_ended}
  pass_cut               {NEW u_search.u_sequencer.pass_cut}
  stop_d                 {NEW u_search.u_control.stop}
  stop_pending_d         {NEW u_search.u_control.stop_pending}
  stop_held_d            {NEW u_search.u_control.stop_held}
  stop_ended_d           {NEW u_search.u_control.stop_ended}
  pass_cut_d             {NEW u_search.u_sequencer.pass_cut}
}

# New registers, as the patched RTL's synthesis names them, with the register that each joins
# Each takes its clock, reset and scan enable from the registers around that one, and goes into the scan chain just
# ahead of it.
set new_registers {
  u_search.u_control.stop         {$_DFF_PP0_ u_search.u_control.request}
  u_search.u_control.stop_pending {$_DFFE_PP0P_ u_search.u_control.request}
  u_search.u_control.stop_held    {$_DFF_PP0_ u_search.u_control.request}
  u_search.u_control.stop_ended   {$_DFFE_PP0P_ u_search.u_control.request}
  u_search.u_sequencer.pass_cut   {$_DFFE_PP0P_ u_search.u_sequencer.pass_last}
}
set scan_cell sg13g2_sdfrbpq_1
set clock_sink_limit 6
set sink_limit 8
set sink_reach [expr {80 * $dbu}]
set clock_reach [expr {80 * $dbu}]

# Registers whose clock is clk_core without a gate
set free_clock_registers {
  u_search.u_control.request u_search.u_control.frozen u_search.u_control.reset_age* u_search.u_control.search_waiting
  u_search.u_control.running u_search.u_control.passes_start u_search.u_control.search_done
  u_search.u_control.window_start* u_search.u_control.quiet* u_search.u_sequencer.*
}

# Take the filler cells out and lock every cell of the release
# Legalization and every repair after this point can then only place and size the ECO's own cells.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "eco: [expr {[llength $start_status] / 2}] cells of the release locked"

global_route -start_incremental

# Read every net the new logic joins before anything is reconnected
set port_nets [dict create]
set touched [dict create]
foreach {direction port} $eco_ports {
  if {![regexp {^(\w+)(\[(\d+)\])?$} $port -> base bracket bit]} {
    error "eco: cannot read port $port"
  }
  if {![dict exists $port_map $base]} {
    error "eco: port $base of the new logic is not mapped"
  }
  lassign [dict get $port_map $base] kind name
  if {$bracket ne ""} {
    set name "$name\[$bit\]"
  }
  dict set port_nets $port [list $direction $kind $name]
}

# Make the new registers' output nets
set new_q [dict create]
foreach {name spec} $new_registers {
  set net [odb::dbNet_create $block $name]
  dict set new_q $name $net
  dict set touched [$net getName] $net
}

proc old_net {kind name} {
  switch $kind {
    Q {
      return [pin_net [register $name] Q]
    }
    D {
      return [pin_net [register $name] D]
    }
    ROOT {
      return [lindex [logic_net [pin_net [register $name] D]] 0]
    }
    NEW {
      return [dict get $::new_q $name]
    }
  }
  error "eco: unknown kind $kind"
}

set read_nets [dict create]
dict for {port spec} $port_nets {
  lassign $spec direction kind name
  if {$direction eq "input"} {
    dict set read_nets $port [old_net $kind $name]
  }
}

# Make the new logic's nets, and turn each driven port into its own net
set logic_nets [dict create]
proc logic_net_of {net_name} {
  if {[dict exists $::read_nets $net_name]} {
    return [dict get $::read_nets $net_name]
  }
  if {![dict exists $::logic_nets $net_name]} {
    set net [odb::dbNet_create $::block "eco_stop_[string map {[ _ ] {}} $net_name]"]
    dict set ::logic_nets $net_name $net
    dict set ::touched [$net getName] $net
  }
  return [dict get $::logic_nets $net_name]
}

# Place the new cells of the logic
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $db_master "eco_stop[string map {_ {}} $name]"]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    set net [logic_net_of $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# Hand each driven port's net to what it drives
set new_d [dict create]
dict for {port spec} $port_nets {
  lassign $spec direction kind name
  if {$direction ne "output"} {
    continue
  }
  set net [logic_net_of $port]
  switch $kind {
    D {
      set iterm [[register $name] findITerm D]
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    ROOT {
      # Only the buffer tree that carries the bit to its registers moves to the new logic. Synthesis may share the
      # logic's own net with other bits' logic, which must keep the old value: the net of the report word's bit 28
      # reaches over 300 registers of other bits through two gates.
      lassign [logic_net [pin_net [register $name] D]] root first
      if {$first eq ""} {
        error "eco: no buffer between the logic and $name/D to take the new value from"
      }
      dict set touched [$root getName] $root
      $first disconnect
      $first connect $net
      puts "eco: [[$first getInst] getName] and what it drives take the new $name"
    }
    NEW {
      dict set new_d $name $net
    }
    default {
      error "eco: port $port cannot drive a $kind pin"
    }
  }
}

# Choose a net of registers near a cell for a pin
# A reset or scan enable pin takes the nearest net with room. A clock pin takes the leaf whose buffer is nearest,
# among those with room: the tree's leaf buffers are sg13g2_buf_1 and _2, and a leaf of eight sinks gave 178 ps of
# clock-pin slew against 150, one whose buffer stood 100 um away 241 ps.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc nearby_net {anchor pin patterns limit by_driver reach} {
  lassign [$anchor getLocation] x0 y0
  set best ""
  set best_score {}
  dict for {name inst} $::registers {
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $reach} {
      continue
    }
    set net [pin_net $inst $pin]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks >= $limit} {
      continue
    }
    if {$by_driver} {
      lassign [[net_driver $net] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set score [list $distance $sinks]
    if {$best eq "" || [lindex $score 0] < [lindex $best_score 0]
        || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net with room near [$anchor getName]"
  }
  return $best
}

# A clock leaf of its own for registers that join one anchor together
# A buffer of the leaf's strength on the net that feeds the anchor's leaf buffer, at the anchor: its registers then
# arrive with the anchor's leaf, and no leaf of the release takes more sinks.
set anchor_registers [dict create]
foreach {name spec} $new_registers {
  dict lappend anchor_registers [lindex $spec 1] $name
}
set leaf_buffers {}
proc own_leaf {anchor} {
  set parent [pin_net [net_driver [pin_net $anchor CLK]] A]
  set loads 0
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= $::sink_limit} {
    error "eco: [$parent getName] has no room for a leaf buffer"
  }
  set index [llength $::leaf_buffers]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::leaf_buffer_cell] "clkbuf_eco_stop_$index"]
  set net [odb::dbNet_create $::block "clknet_eco_stop_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  lassign [$anchor getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::leaf_buffers $buffer
  lappend ::new_cells $buffer
  dict set ::touched [$parent getName] $parent
  dict set ::touched [$net getName] $net
  puts "eco: leaf buffer [$buffer getName] on [$parent getName] ($loads loads before)"
  return $net
}
set leaf_buffer_cell sg13g2_buf_2

# Add the new registers as scan flip-flops
# Each goes into the chain between its anchor register and the cell that fed the anchor's scan input.
set control_patterns {u_search.u_control.* u_search.u_sequencer.*}
set own_leaves [dict create]
foreach {name spec} $new_registers {
  lassign $spec suffix anchor_name
  set anchor [register $anchor_name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_cell] "$name$suffix"]
  lappend new_cells $inst
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm D] connect [dict get $new_d $name]
  [$inst findITerm Q] connect [dict get $new_q $name]
  if {[llength [dict get $anchor_registers $anchor_name]] > 1} {
    if {![dict exists $own_leaves $anchor_name]} {
      dict set own_leaves $anchor_name [own_leaf $anchor]
    }
    [$inst findITerm CLK] connect [dict get $own_leaves $anchor_name]
  } else {
    set net [nearby_net $anchor CLK $free_clock_registers $clock_sink_limit 1 $clock_reach]
    [$inst findITerm CLK] connect $net
    dict set touched [$net getName] $net
  }
  foreach pin {RESET_B SCE} {
    set net [nearby_net $anchor $pin $control_patterns $sink_limit 0 $sink_reach]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  set scan_in [$anchor findITerm SCD]
  set chain_net [$scan_in getNet]
  dict set touched [$chain_net getName] $chain_net
  [$inst findITerm SCD] connect $chain_net
  $scan_in disconnect
  $scan_in connect [dict get $new_q $name]
  dict set registers $name $inst
  puts "eco: $name on [[pin_net $inst CLK] getName], ahead of $anchor_name in the chain"
}

# Start each logic cell at the mean of the pins that it joins
# Cells that meet only other new cells take the mean of those, so three rounds settle them.
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $leaf_buffers $inst] >= 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ($round == 0 && [lsearch -exact $new_cells $other_inst] >= 0)} {
          continue
        }
        if {[$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
puts "eco: [llength $new_cells] new cells"

# Legalize the new cells and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Reroute the nets whose pins changed
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_stop_drc.rpt -verbose 1

# Repair hold and the wires as the level's routed ECO does, with the release's cells still locked
# The release already carries its port and synchronizer delay cells, so they are not added again.
unset -nocomplain ::env(ECO_DELAY_PORTS) ::env(ECO_DELAY_PINS)
foreach {inst status} $start_status {
  $inst setDoNotTouch 1
}
source $::env(PROJECT_FLOW_DIR)/eco.tcl

# Fill, unlock and write
filler_placement $::env(FILL_CELLS)
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
