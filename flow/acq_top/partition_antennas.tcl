# Antenna diodes at the partitions

# The partition's abstract has no antenna figures, so the router cannot see the gates behind its inputs or the
# drivers behind its outputs. Put a diode beside each partition input, and beside each gate that a partition
# output drives, before the nets are routed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "partition antennas: no sg13g2_antennanp in the libraries"
}

# Collect the places that need a diode
# Each entry is a net and the point where its diode goes.
set places {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "acq_part"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend places [list $net $x $y]
      }
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $partition || [$load getIoType] ne "INPUT" || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$cell getLocation] x y
      lappend places [list $net $x $y]
    }
  }
}

# Place and connect the diodes
set count 0
foreach place $places {
  lassign $place net x y
  set diode [odb::dbInst_create $block $diode_master "partition_antenna_$count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}
puts "partition antennas: $count diodes at the partitions' pins and the gates they drive"

# Join the supplies and legalize
global_connect
detailed_placement
check_placement -verbose
