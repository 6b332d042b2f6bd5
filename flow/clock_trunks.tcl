# Clock trunk rule

# Define the rule
# Trunks run at twice the width and twice the spacing of Metal4 and Metal5.
set trunk_rule clock_trunk
set block [ord::get_db_block]
if {[$block findNonDefaultRule $trunk_rule] eq "NULL"} {
  create_ndr -name $trunk_rule -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
}

# Find the trunk nets
# A trunk is a clock net that reaches no clock pin of a register or macro, only buffers, inverters and clock
# gates; the nets into registers and SRAMs are the leaves and keep the default rule.
proc clock_tree_cell {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                || [string match sg13g2_*lgcp* $name]}]
}

set trunks 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    if {![clock_tree_cell [[$iterm getInst] getMaster]]} {
      set leaf 1
    }
  }
  if {$loads == 0 || $leaf} {
    incr leaves
    continue
  }
  assign_ndr -ndr $trunk_rule -net [$net getName]
  incr trunks
}
puts "clock trunks: $trunks nets on the rule $trunk_rule, $leaves leaf nets"
