# Root of each clock tree

set block [ord::get_db_block]
lassign $::env(CLOCK_ROOT_CELLS) root_inverter root_buffer
set sized 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]

    # Follow single loads down to the first branch, that branch's driver included
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_inv_* $cell]} {
        set stronger $root_inverter
      } elseif {[string match sg13g2_buf_* $cell]} {
        set stronger $root_buffer
      } else {
        break
      }
      if {$cell ne $stronger} {
        puts "clock root: [$inst getName] $cell -> $stronger"
        replace_cell [$inst getName] $stronger
        incr sized
      }
      set net [[$inst findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]] getNet]
    }
  }
}
puts "clock root: $sized cells sized up"
detailed_placement
estimate_parasitics -placement
