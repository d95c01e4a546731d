# placement
set PLACE_DENSITY 0.62
set UTILIZATION_MAX 65

set input_db $::env(RESULTS_DIR)/1_floorplan.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

# first placement, timing driven against the tree still to come
global_placement -timing_driven -virtual_cts -density $PLACE_DENSITY

# chains by location, then settle their nets
scan_stitch_chains
global_connect
global_placement -incremental -density $PLACE_DENSITY

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2

detailed_placement
improve_placement
check_placement -verbose
global_connect

# every endpoint timed, every supply pin joined
check_setup -unconstrained_endpoints -verbose > $reports/2_place_unconstrained.rpt
if {[file size $reports/2_place_unconstrained.rpt] > 0} {
  error "unconstrained endpoints, see $reports/2_place_unconstrained.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/2_place_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/2_place_hold.rpt
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
