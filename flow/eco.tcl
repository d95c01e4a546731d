# eco round on the routed layout
set SETUP_SLACK_MARGIN 0.0
# The parasitics here are extracted, so the hold margin covers only the difference to sign-off's own
# extraction, not the estimates that the earlier stages pad for with 0.1 ns.
set HOLD_SLACK_MARGIN 0.03
# The kit's extraction is nominal, and sign-off's slow corner has 12 % more capacitance.
set SLEW_MARGIN 20
set ANTENNA_ROUNDS 3
set ECO_ROUNDS 3
# 1: rounds that go on repairing only within the slew margin may end the stage once no limit is broken
set ECO_ROUNDS_MARGIN_ONLY 0
set SIGNOFF_CORNERS {slow slow_1p08V_125C fast fast_1p32V_m40C}
# Clock tuning on the extracted layout, off unless a grade asks for it: delay buffers at the hclk root bring the
# hclk registers' mean to within the tolerance of the core registers', and delay buffers behind each SRAM clock
# buffer bring its lead over the core registers' mean to within the tolerance above the aim.
set CLOCK_TUNE 0
set CLOCK_TUNE_BUFFER sg13g2_buf_2
set HCLK_MATCH_TOLERANCE 0.05
set SRAM_CLOCK_LEAD 0.8
set SRAM_CLOCK_LEAD_TOLERANCE 0.05
set SRAM_CLOCK_LEAD_MIN 0.0

source [file dirname [info script]]/decap_fill.tcl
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

# clock tuning at the slow corner
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc add_delay {net name location} {
  set buffer [insert_buffer -buffer_cell $::CLOCK_TUNE_BUFFER -net [$net getName] -buffer_name $name \
    -net_name $name -location $location]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set output [[$inst findITerm X] getNet]
  $output setSigType CLOCK
  lappend ::tune_buffers $buffer
  return $output
}
set tune_buffers {}

if {$CLOCK_TUNE} {
  set dbu [$block getDbUnitsPerMicron]
  set hclk_net [[$block findBTerm hclk] getNet]
  lassign [[lindex [$hclk_net getITerms] 0] getAvgXY] found root_x root_y
  set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
  set added 0
  while {[register_mean core_clk] - [register_mean hclk] > $HCLK_MATCH_TOLERANCE} {
    if {$added == 10} {
      error "hclk registers still [format %.3f [expr {[register_mean core_clk] - [register_mean hclk]}]] ns early"
    }
    add_delay $hclk_net hclk_tune $root_location
    incr added
  }
  puts [format "eco: hclk registers at %.3f ns after %d buffers, core_clk registers at %.3f ns" \
    [register_mean hclk] $added [register_mean core_clk]]

  set core_mean [register_mean core_clk]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set clock_net [[$inst findITerm A_CLK] getNet]
    set driver [$clock_net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
    set added 0
    while {[set lead [expr {$core_mean - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]]
        > $SRAM_CLOCK_LEAD + $SRAM_CLOCK_LEAD_TOLERANCE} {
      if {$added == 10} {
        error "$name: SRAM clock lead still [format %.3f $lead] ns"
      }
      set clock_net [add_delay $clock_net sram_clock_tune $location]
      incr added
    }
    puts [format "eco: %s/A_CLK %.3f ns ahead after %d buffers" $name $lead $added]
    if {$lead < $SRAM_CLOCK_LEAD_MIN} {
      error "$name/A_CLK leads the registers by [format %.3f $lead] ns, under $SRAM_CLOCK_LEAD_MIN ns"
    }
  }
  if {$tune_buffers ne {}} {
    set_dont_touch $tune_buffers
  }
}

repair_design -slew_margin $SLEW_MARGIN
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# Only new and resized cells move in legalisation, and the wires of the nets whose pins changed, or whose cells
# were added, resized or moved, are routed anew.
proc route_changes {before} {
  global reports ANTENNA_ROUNDS
  set block [ord::get_db_block]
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
  return [clear_antennas $reports/4_eco_antenna.rpt $ANTENNA_ROUNDS]
}
set antennas [route_changes $before]

# A net routed anew can come out longer than its global route, around a macro. Each further round repairs
# slew and load on the extracted wires and routes what it changed, until nothing is left to repair.
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/4_eco_round.spef
  read_spef $results/4_eco_round.spef
  set before [layout_state]
  global_route -start_incremental
  repair_design -slew_margin $SLEW_MARGIN
  if {[layout_state] eq $before} {
    global_route -end_incremental
    puts "eco: round $round left the extracted wires as they were"
    break
  }
  puts "eco: round $round repairs slew or load on the extracted wires"
  set antennas [route_changes $before]
}
if {$round > $ECO_ROUNDS} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/4_eco_round.spef
  read_spef $results/4_eco_round.spef
  set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {!$ECO_ROUNDS_MARGIN_ONLY || $broken > 0} {
    error "slew or load still repaired after $ECO_ROUNDS rounds on the extracted wires, $broken limits broken"
  }
  puts "eco: after $ECO_ROUNDS rounds the repairs stay within the slew margin, and no limit is broken"
}

fill_free_sites $reports/4_eco_decap.txt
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
