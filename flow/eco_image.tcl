# Picture of the search stop ECO's cells

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The area of the new cells, with a margin of 30 um all round
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patterns {eco_stop* clkbuf_eco_stop* u_search.u_control.stop* u_search.u_sequencer.pass_cut*}
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set b [$inst getBBox]
      set corners [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    }
  }
}
if {$box eq ""} {
  error "eco image: no cell of the ECO in $::env(VIEW_DEF)"
}
set area {}
foreach value $box sign {-1 -1 1 1} {
  lappend area [expr {$value / double($dbu) + 30 * $sign}]
}

# Draw the cells alone, the new logic, registers and leaf buffer each in a colour of its own
proc draw_eco {} {
  foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock "Instances/Physical/Fill cell"} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  set logic [select -type Inst -name "eco_stop*" -highlight 0]
  set registers [expr {[select -type Inst -name "u_search.u_control.stop*" -highlight 1]
                       + [select -type Inst -name "u_search.u_sequencer.pass_cut*" -highlight 1]}]
  set leaves [select -type Inst -name "clkbuf_eco_stop*" -highlight 2]
  gui::clear_selections
  puts "eco image: $logic logic cells, $registers registers, $leaves leaf buffer in [join $::area { }] um"
  save_image -area $::area -resolution $::env(VIEW_RESOLUTION) $::env(VIEW_PNG)
}
gui::show draw_eco false
puts "eco image: wrote $::env(VIEW_PNG)"
