# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
puts "scan swap: replacing flip-flops by their scan twins"

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan swap: no scan_en port"
}
set enable_net [$enable_port getNet]

# Swap each flip-flop
# The scan twin has two more pins, so the instance is rebuilt under its own name with the same connections.
# SCD stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $old_master]} {
    continue
  }
  set new_master [$db findMaster [dict get $scan_twins $old_master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  incr swapped
}

# Check that no plain flip-flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "scan swap: $plain flip-flops were not swapped"
}
puts "scan swap: $swapped flip-flops swapped"
