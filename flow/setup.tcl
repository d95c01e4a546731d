set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# A speed grade's settings replace the defaults that a stage script set before it sourced this file. The file
# that FLOW_GRADE_SETTINGS names fills the dictionary grade_settings, keyed by the stage that FLOW_STAGE names.
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  if {![info exists ::env(FLOW_STAGE)]} {
    error "FLOW_STAGE is not set, so the grade's settings cannot be chosen"
  }
  source $::env(FLOW_GRADE_SETTINGS)
  if {[dict exists $grade_settings $::env(FLOW_STAGE)]} {
    dict for {name value} [dict get $grade_settings $::env(FLOW_STAGE)] {
      puts "grade: $::env(FLOW_STAGE) $name = $value"
      set ::$name $value
    }
  }
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# corners and libraries
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# design
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $::env(DESIGN_NAME)
}

# Scan shift is a mode of its own from the clock tree on. Both clocks run in phase from the tester
# there, so the paths between them have hold checks that the functional mode leaves out. Each mode is
# read into its own scenes, because a second read_sdc into one mode adds to the first.
set timing_scenes {slow fast}
proc add_shift_mode {} {
  set_mode shift
  define_scene slow_shift -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene fast_shift -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  lappend ::timing_scenes slow_shift fast_shift
}

# constraints
if {[info exists clock_tree_built]} {
  set ::clock_tree_built 1
}
read_sdc -mode func $::env(SDC_FILE)
if {[info exists clock_tree_built]} {
  set_propagated_clock [all_clocks]
  add_shift_mode
}

# layer parasitics for estimates (kohm and pF per um), from the kit's correlation; TopMetal1 from the LEF
set layer_rc {
  Metal1    8.54576e-03 1.0e-10
  Metal2    2.53519e-03 1.69121e-04
  Metal3    1.54329e-03 1.82832e-04
  Metal4    6.31424e-04 1.66454e-04
  Metal5    6.84051e-04 8.57431e-05
}
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
# Vias take the technology LEF's resistance, as sign-off's extraction does. The platform's set-up gives a
# tenth of it, which the router's extraction then reads from the database.
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0e-3
}
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

set_dont_use $DONT_USE_CELLS
if {[info exists input_db]} {
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

# parasitics of one corner, for each mode's scene of it
proc read_corner_spef {corner spef} {
  foreach scene $::timing_scenes {
    if {$scene in [list $corner ${corner}_shift]} {
      read_spef -corner $scene $spef
    }
  }
}

# area, slack in each scene and the worst paths of a stage
proc report_stage {stage} {
  global reports
  report_design_area
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach scene $::timing_scenes {
    puts "$stage: setup and hold in scene $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
  report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $reports/${stage}_hold.rpt
  if {"slow_shift" in $::timing_scenes} {
    report_checks -path_delay min -scenes {slow_shift fast_shift} -group_path_count 5 -format full_clock_expanded \
      -digits 3 > $reports/${stage}_shift_hold.rpt
  }
}

# antenna violations that the router left: diodes, and a detailed route of what they touch
proc clear_antennas {report rounds} {
  global ANTENNA_DIODE reports
  set count [check_antennas -report_file $report]
  for {set round 0} {$count > 0 && $round < $rounds} {incr round} {
    repair_antennas $ANTENNA_DIODE
    detailed_route -output_drc $reports/antenna_route_drc.rpt -droute_end_iter 64
    set count [check_antennas -report_file $report]
  }
  return $count
}

# design rule markers of the finished layout, by the router's own checker
proc count_drc {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
