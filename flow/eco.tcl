# eco round on the routed layout
set SETUP_SLACK_MARGIN 0.0
# The parasitics here are extracted, so the hold margin covers only the difference to sign-off's own
# extraction, not the estimates that the earlier stages pad for with 0.1 ns.
set HOLD_SLACK_MARGIN 0.03
# The kit's extraction is nominal, and sign-off's slow corner has 12 % more capacitance.
set SLEW_MARGIN 20
set ANTENNA_ROUNDS 3
set SIGNOFF_CORNERS {slow slow_1p08V_125C fast fast_1p32V_m40C}

set input_db $::env(RESULTS_DIR)/4_route.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# Parasitics of the last sign-off run serve only if that run read this very layout, which its own
# copy of the DEF shows from the components on. Otherwise they are extracted afresh.
proc layout_body {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [string range $text [string first "\nCOMPONENTS" $text] end]
}
set spef_dir $::env(SIGNOFF_DIR)/parasitics
set signoff_layout $::env(SIGNOFF_DIR)/layout/final.def
set signoff_spefs {}
if {[file exists $signoff_layout]
    && [layout_body $signoff_layout] eq [layout_body $::env(RESULTS_DIR)/4_route.def]} {
  foreach {corner name} $SIGNOFF_CORNERS {
    if {[file exists $spef_dir/$name.spef]} {
      lappend signoff_spefs $corner $spef_dir/$name.spef
    }
  }
}
if {[llength $signoff_spefs] == 4} {
  foreach {corner spef} $signoff_spefs {
    read_corner_spef $corner $spef
  }
  puts "eco: sign-off parasitics from $spef_dir"
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/4_eco_input.spef
  read_spef $results/4_eco_input.spef
  puts "eco: no sign-off parasitics of this layout in $::env(SIGNOFF_DIR), extracted afresh"
}
report_stage 4_eco_input

# cells, their places and each net's pins before the edits
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

# repairs, with the global routes of the touched nets kept up to date
remove_fillers
set before [layout_state]
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# only new and resized cells move in legalisation
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before inst $name] && [lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# wires of the nets whose pins changed, or whose cells were added, resized or moved, are routed anew
set after [layout_state]
set touched {}
dict for {name pins} [dict get $after net] {
  if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name place} [dict get $after inst] {
  if {[dict exists $before inst $name] && [dict get $before inst $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed anew"
global_route -end_incremental

detailed_route -output_drc $reports/4_eco_drc.rpt -droute_end_iter 64
set antennas [clear_antennas $reports/4_eco_antenna.rpt $ANTENNA_ROUNDS]
filler_placement $FILL_CELLS
global_connect
check_placement

puts "eco: [count_drc $reports/4_eco_drc_final.rpt] design rule violations, $antennas antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/4_eco.odb
write_def $results/4_eco.def
write_verilog $results/4_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/4_eco.spef
read_spef $results/4_eco.spef
report_stage 4_eco
