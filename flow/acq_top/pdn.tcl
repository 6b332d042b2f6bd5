# acq_top power grid

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the channels
# The partitions of a column leave a channel between them; its middle sets where a TopMetal2 pair must run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middles {}
foreach lower [$block getInsts] {
  foreach upper [$block getInsts] {
    if {[[$lower getMaster] getName] ne "acq_part" || [[$upper getMaster] getName] ne "acq_part"} {
      continue
    }
    set low_box [$lower getBBox]
    set high_box [$upper getBBox]
    if {[$high_box yMin] > [$low_box yMax] && [$high_box xMin] == [$low_box xMin]} {
      lappend middles [expr {([$low_box yMax] + [$high_box yMin]) / 2.0 / $dbu}]
    }
  }
}
if {[llength [lsort -unique $middles]] != 1} {
  error "pdn: expected one channel height, found [lsort -unique $middles]"
}
set channel_middle [lindex $middles 0]

# Core grid
# Metal1 rails are fed from TopMetal1 straps over the spine and the channels; TopMetal2 straps cross the whole die
# and are the block's supply pins. Their offset puts one VDD and VSS pair along the middle of the channels, so that
# the channel rails are fed from above along their whole length.
set strap_width 4.0
set pair_spacing 8.0
set strap_pitch 50.4
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pair_bottom [expr {$channel_middle - $pair_spacing / 2 - $strap_width - $core_bottom}]
set strap_offset [expr {fmod($pair_bottom, $strap_pitch)}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# The floorplan places the snapshot SRAMs by this offset, pitch and width, so that no strap straddles an SRAM's
# side: there a rail via stack and an SRAM via on the same strap break the spacing and minimum-cut rules.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 8.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs stand turned by 90 degrees, so their Metal4 supply stripes run level, across the core grid's upright
# TopMetal1 straps; via stacks join them where they cross. The floorplan puts a VDD strap over each SRAM's VDD!
# stripes, which cover only the 38.8 um beside its pins.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}

# Partition grid
# The partitions' supply pins are TopMetal1 straps; the top's TopMetal2 straps join them from above.
define_pdn_grid -name part_grid -macro -cells acq_part -voltage_domains CORE
add_pdn_connect -grid part_grid -layers {TopMetal1 TopMetal2}
