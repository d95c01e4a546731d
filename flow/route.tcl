# routing
set HOLD_SLACK_MARGIN 0.1
set SLEW_MARGIN 30
set ANTENNA_MARGIN 30
set ANTENNA_ROUNDS 3

set input_db $::env(RESULTS_DIR)/3_cts.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# global route, and repair on its wires
# Routes detour around the macros, which placement estimates do not see. An address register north of
# the ciphertext buffer once reached its pin on the south edge by way of the macro's west end, 880 um of
# wire, where the global routes gave 0.49 ns of slew and sign-off 0.63 ns against a limit of 0.60 ns.
# The repair therefore keeps 30 % of each limit in hand.
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/4_congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -end_incremental

# antennas on the global routes, with margin for the detours of the detailed route
global_route -start_incremental
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
detailed_placement
global_route -end_incremental
global_connect
check_placement

estimate_parasitics -global_routing
report_stage 4_1_global
write_db $results/4_1_global.odb
write_def $results/4_1_global.def
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  exit
}

# detailed route, then the antennas that it left
detailed_route -output_drc $reports/4_route_drc.rpt -droute_end_iter 64
set antennas [clear_antennas $reports/4_route_antenna.rpt $ANTENNA_ROUNDS]

filler_placement $FILL_CELLS
global_connect
check_placement

# checks of the finished layout
puts "route: [count_drc $reports/4_route_drc_final.rpt] design rule violations, $antennas antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/4_route.odb
write_def $results/4_route.def
write_verilog $results/4_route.v

# extraction drops the router's patches, so it comes after the layout is written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/4_route.spef
read_spef $results/4_route.spef
report_stage 4_route

# static drop and segment currents with the grid fed along its TopMetal1 pins, at the slow corner
file mkdir $reports/4_route_grid
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS -enable_em \
    -voltage_file $reports/4_route_grid/$net.voltage.csv -em_outfile $reports/4_route_grid/$net.current.csv
}
