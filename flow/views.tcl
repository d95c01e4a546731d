set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)/$::env(DESIGN_NAME)

# A timing model is written in a session with its own corner alone, because with several corners
# loaded every model gets the slow corner's clock-to-output. Its constraints carry no driving cell,
# which the model would otherwise count into every arc.
if {$corner eq "all"} {
  set libraries $::env(SLOW_LIB_FILES)
  set sdc $::env(SDC_FILE)
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
  set sdc $::env(RESULTS_DIR)/views.sdc
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$corner eq "all"} {
  write_abstract_lef -bloat_occupied_layers $views.lef
  write_verilog -remove_cells $FILL_CELLS $views.v
  write_sdc $views.sdc

  # the kit's extraction rules hold one model, so both corners get the same parasitics
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views.spef
  file rename -force $views.spef ${views}_slow.spef
  file copy -force ${views}_slow.spef ${views}_fast.spef
} else {
  read_spef ${views}_$corner.spef
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${views}_$corner.lib
}
