# supplies: cell rails, and the SRAMs' periphery, array and ground pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails stacked straight up to TopMetal1, which carries the block pins. Metal5 is
# kept for signals over the cells, because a strap above a rail of its own net cuts that rail's stacks
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $PDN_TM1_PITCH \
  -spacing $PDN_TM1_SPACING -offset $PDN_TM1_OFFSET
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids: Metal5 straps across the Metal4 supply strips, periphery and array alike
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells [list $KEY_BANK_MASTER $CT_BUF_MASTER $ERR_BUF_MASTER]
add_pdn_stripe -grid sram -layer Metal5 -width $PDN_MACRO_M5_WIDTH -pitch $PDN_MACRO_M5_PITCH \
  -spacing [expr {$PDN_MACRO_M5_PITCH / 2.0 - $PDN_MACRO_M5_WIDTH}] -offset [expr {$PDN_MACRO_M5_PITCH / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
