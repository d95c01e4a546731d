# routing
set ROUTING_LAYER_ADJUSTMENT {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set FILL_CELLS {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set HOLD_SLACK_MARGIN 0.1

set input_db $::env(RESULTS_DIR)/3_cts.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# global route
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/4_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/4_global_setup.rpt
write_db $results/4_1_global.odb
write_def $results/4_1_global.def
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  exit
}

# detailed route
detailed_route -output_drc $reports/4_route_drc.rpt -droute_end_iter 64
filler_placement $FILL_CELLS
global_connect
check_placement
check_antennas
write_db $results/4_route.odb
write_def $results/4_route.def
write_verilog $results/4_route.v

# extraction drops the router's patches, so it comes after the layout is written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/4_route.spef
read_spef -corner slow $results/4_route.spef
read_spef -corner fast $results/4_route.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/4_route_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/4_route_hold.rpt
