# acq_part power grid

# Supply pins
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both run from the one core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails are fed straight from TopMetal1 straps, which are also the partition's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 10.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM brings its supplies out as upright Metal4 stripes, which only Metal5 crosses, so horizontal Metal5
# straps join them to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
