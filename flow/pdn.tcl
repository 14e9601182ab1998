# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid: rails under TopMetal1 straps, which carry the block's supply pins; horizontal Metal5 straps
# here would run parallel to the rails and join nothing
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid: their supply pins run upright on Metal4, so horizontal Metal5 straps cross them; the pitch
# puts straps of both nets over the periphery, whose VDD! pins are under 40 um long
set srams [list $::env(ICE_BANK_MASTER) $::env(ICE_DECISION_MASTER) $::env(ICE_USER_MASTER)]
define_pdn_grid -name sram_grid -macro -cells $srams \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -spacing 7.8 -pitch 20.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
