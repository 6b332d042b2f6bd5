# Repeaters along the pass-through

# Each of the pass-through's three spans (north pin to stage 1, stage 1 to stage 2, stage 2 to the south pin's
# buffer) runs about 700 um along the corridor. Driven from one end by a small port buffer or a stage flip-flop,
# such a wire sat within a tenth of the 0.9 ns slew limit at the slow corner, and one detour of the router took a
# wire there over it (0.98 ns). Split each span longer than PASS_THROUGH_SPAN_UM with sg13g2_buf_4 repeaters,
# spaced evenly on the straight line between its ends: a buf_4 driving 350 um at the slow corner's maximum RC gives
# an edge of about 0.3 ns.
set block [ord::get_db_block]
set ::pass_through_dbu [$block getDbUnitsPerMicron]
set ::pass_through_limit [expr {$::env(PASS_THROUGH_SPAN_UM) * $::pass_through_dbu}]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Split one span, from its load pin back towards its driver
proc split_span {load} {
  set dbu $::pass_through_dbu
  set limit $::pass_through_limit
  set driver [net_driver [$load getNet]]
  if {$driver eq ""} {
    error "pass-through repeaters: no driver of [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  lassign [pin_point $driver] x0 y0
  lassign [pin_point $load] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $limit)) - 1}]
  set target $load
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {($x0 + ($x1 - $x0) * $index / ($count + 1.0)) / $dbu}]
    set y [expr {($y0 + ($y1 - $y0) * $index / ($count + 1.0)) / $dbu}]
    set pin "[[$target getInst] getName]/[[$target getMTerm] getName]"
    insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_4 -buffer_name pass_repeater \
      -net_name pass_repeater_net -location [list $x $y]
    set target [[[net_driver [$target getNet]] getInst] findITerm A]
  }
  return [expr {max($count, 0)}]
}

# Find the spans' far ends
# Stage 1's and stage 2's data inputs end the first two spans; the buffers in front of the pt_out ports end the
# third.
set loads {}
foreach stage {pass_stage1 pass_stage2} {
  set group [$block findGroup $stage]
  if {$group eq "NULL"} {
    error "pass-through repeaters: no group $stage"
  }
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    lappend loads [$inst findITerm D]
  }
}
foreach bterm [$block getBTerms] {
  if {![string match pt_out_* [$bterm getName]]} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "pass-through repeaters: [$bterm getName] has no port buffer"
  }
  lappend loads [[$driver getInst] findITerm A]
}

# Split the long ones
set added 0
set split 0
foreach load $loads {
  set count [split_span $load]
  incr added $count
  if {$count} {
    incr split
  }
}
puts "pass-through repeaters: $added sg13g2_buf_4 on $split of [llength $loads] spans longer than $::env(PASS_THROUGH_SPAN_UM) um"
if {!$added} {
  error "pass-through repeaters: no span was split"
}
detailed_placement
estimate_parasitics -placement
