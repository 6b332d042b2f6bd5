# Input port buffers

# Put a buffer behind every input port that drives anything but a buffer or a diode; clocks are the tree's.
set block [ord::get_db_block]
set added 0
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_antenna* $cell]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
    lappend buffered [$bterm getName]
    incr added
  }
}
puts "port buffers: $added input ports buffered[expr {$added ? ": [join [lrange $buffered 0 9] { }]" : ""}]"
detailed_placement
