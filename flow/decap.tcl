# Decap cells in place of fill on a routed database. Cells, wires, vias, pins and grid stay as they are.

source [file dirname [info script]]/decap_fill.tcl
set input_db $::env(DECAP_BASE_DB)
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set DECAP_FILL 1
if {[info exists ::env(DECAP_SETTINGS)]} {
  source $::env(DECAP_SETTINGS)
}
foreach name [lsort [info vars DECAP_*]] {
  puts "decap: $name = [set $name]"
}
set block [ord::get_db_block]
set stage 5_decap

# fill of the start, which the free sites found below must match
set fill_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_sites [expr {[$master getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]
  }
}
puts "decap: $fill_sites sites of fill at the start"

remove_fillers
fill_free_sites $reports/${stage}.txt
global_connect
check_placement -verbose

set free_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr free_sites [expr {[$master getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]
  }
}
if {$free_sites != $fill_sites} {
  puts "decap: FAIL, decap and fill cells take $free_sites sites, the start's fill $fill_sites"
  exit 1
}
puts "decap: decap and fill cells take the $free_sites sites of the start's fill"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/${stage}.odb
write_def $results/${stage}.def
write_verilog $results/${stage}.v

# the flow's extraction, which the clock check reads; it sees routed wires only, so it equals the start's
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/${stage}.spef
foreach corner {slow fast} {
  read_corner_spef $corner $results/${stage}.spef
}
report_stage $stage
