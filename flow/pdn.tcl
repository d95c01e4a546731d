# Grid sizing, typical corner at 1.2 V. The netlist gives 35 to 110 mW with Liberty's power at an
# activity of 0.1 to 0.2, so each supply net is sized for 90 mA, up to 12 mA of it into one key bank,
# and may drop 30 mV (2.5%). Against the technology LEF's DC limits:
#   TopMetal1, 0.021 ohm/sq, 15 mA/um: 24 straps a net take 3.8 mA each. Fed at its two ends only,
#     a 4 um strap 1,150 um long carries 1.9 mA (60 allowed) and drops 2.8 mV.
#   Metal1 rails, 0.135 ohm/sq, 1 mA/um: joined to TopMetal1 every 100 um, a rail carries 9 uA each
#     way (0.44 allowed) and drops 0.1 mV. Its via stack takes 18 uA on ten cuts of 0.4 mA a level.
#   Metal5, 0.103 ohm/sq, 2 mA/um: a key bank draws 1.5 mA between two TopMetal1 straps of a net,
#     shared by two 1.2 um straps fed from both ends, 0.4 mA at most (2.4 allowed) and 0.8 mV.
# Current is not what binds, so the widths are those of the via arrays: one row of four TopVia1 cuts
# (1.4 mA each) where Metal5 crosses TopMetal1, two rows of six Via4 cuts on each 2.81 um SRAM pin. The
# Metal5 pitch is set by the SRAM pins instead: straps of one net four rows apart (15.12 um) cross
# each 38.8 um VDD! segment twice and the ciphertext buffer's 18.9 um VDDARRAY! segment once.
set PDN_RAIL_WIDTH 0.44
set PDN_M5_WIDTH 1.2
set PDN_M5_ROWS 4
set PDN_TM1_WIDTH 4.0
set PDN_TM1_SPACING 4.0
set PDN_TM1_PITCH 100.0
set PDN_TM1_EDGE 12.0

# supplies: cell rails, and the SRAMs' periphery, array and ground pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps run along the middle of the rows, clear of the rails. A strap over a rail cuts the
# rail's stack to TopMetal1 (PDN-0179), and a join between the parallel rail and strap would be one
# via bar along the whole row, closing Metal2 to Metal4 to every wire that crosses it. The rails
# therefore reach TopMetal1 directly, and Metal5 joins TopMetal1 and the SRAM pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set m5_offset [expr {1.5 * $row_height}]
set m5_pitch [expr {$PDN_M5_ROWS * $row_height}]
set m5_spacing [expr {$row_height - $PDN_M5_WIDTH}]

# TopMetal1 pairs at both ends of the core, so that the short rows west of the key banks and east of
# the error buffers reach both nets
set core_width [expr {[$core dx] / double($dbu)}]
set tm1_span [expr {$core_width - 2 * $PDN_TM1_EDGE - $PDN_TM1_WIDTH - $PDN_TM1_SPACING}]
set tm1_pitch [expr {floor(100.0 * $tm1_span / round($tm1_span / $PDN_TM1_PITCH)) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer Metal5 -width $PDN_M5_WIDTH -pitch $m5_pitch -spacing $m5_spacing \
  -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $tm1_pitch -spacing $PDN_TM1_SPACING \
  -offset $PDN_TM1_EDGE
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: the core's Metal5 straps cross their Metal4 supply pins
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells [list $KEY_BANK_MASTER $CT_BUF_MASTER $ERR_BUF_MASTER]
add_pdn_connect -grid sram -layers {Metal4 Metal5}

file delete -force $reports/1_floorplan_failed_vias.rpt
pdngen -failed_via_report $reports/1_floorplan_failed_vias.rpt
if {[file exists $reports/1_floorplan_failed_vias.rpt]} {
  error "grid vias that could not be made, see $reports/1_floorplan_failed_vias.rpt"
}
puts [format "grid: Metal5 %.2f um at %.2f um, TopMetal1 %.2f um at %.2f um" \
  $PDN_M5_WIDTH $m5_pitch $PDN_TM1_WIDTH $tm1_pitch]
