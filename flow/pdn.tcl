# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM supplies; the array supply runs on the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails joined straight to the TopMetal1 straps, which are the block's supply pins,
# and Metal5 straps across the rows joined to TopMetal1
# the Metal5 straps lie in the middle of a row, clear of the Metal5 landings of the rail stacks, because
# a strap that covers or nears a rail blocks its stacks and pdngen's channel repair then never ends
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -spacing 47.74 -pitch 98.28 -offset 24.57
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 46.0 -pitch 100.0 -offset 23.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps every 20 um of each net cross the Metal4 supply pins. VDD! only covers the
# 38.8 um next to the pin edge, so the pitch must stay well below that.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo {4.0 4.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
