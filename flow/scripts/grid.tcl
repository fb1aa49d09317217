# Power grid

# Connect cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal4 between the macros, Metal5 across, TopMetal1 as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal4 -width $::env(GRID_M4_WIDTH) \
  -pitch $::env(GRID_M4_PITCH) -offset [expr { $::env(GRID_M4_PITCH) / 4.0 }]
add_pdn_stripe -grid core -layer Metal5 -width $::env(GRID_M5_WIDTH) \
  -pitch $::env(GRID_M5_PITCH) -offset [expr { $::env(GRID_M5_PITCH) / 4.0 }]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TM1_WIDTH) \
  -pitch $::env(GRID_TM1_PITCH) -offset [expr { $::env(GRID_TM1_PITCH) / 2.0 }]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grid: the RAMs' supply pins run upright on Metal4, so finer Metal5 straps cross each of
# them, at a pitch under the shortest pin band (VDDARRAY! of the 64x64 RAM, 18.9 um).
define_pdn_grid -macro -name memory -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid memory -layer Metal5 -width $::env(GRID_RAM_M5_WIDTH) \
  -pitch $::env(GRID_RAM_M5_PITCH) -offset [expr { $::env(GRID_RAM_M5_PITCH) / 4.0 }]
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
