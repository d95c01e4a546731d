# A global route of a placed design, to judge its floorplan before the clock tree and detailed routing: overflow
# by layer, the route guides for a usage map, and slack on the global routes' parasitics.
proc route_study {stage} {
  global reports ROUTING_LAYER_ADJUSTMENT
  foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $reports/${stage}_congestion.rpt -guide_file $reports/${stage}_guides.txt \
    -allow_congestion -verbose
  estimate_parasitics -global_routing
  puts "route study ($stage): slack on the global routes, clocks ideal before the tree"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $reports/${stage}_route_study.rpt
}
