# clock tree
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
# A_DIN and A_BM hold for 1.05 ns (slow) and 0.41 ns (fast) after the SRAM clock, and a scan flop's
# clock-to-output at a light load is 0.39 and 0.17 ns. With 0.1 ns of margin the SRAM clock must lead
# the registers by 0.76 ns at slow and 0.34 ns at fast; a buffered lead of 0.8 ns at slow shrinks to
# about 0.36 ns at fast with the cells' delays.
set SRAM_CLOCK_LEAD 0.8
set SRAM_CLOCK_BUFFER sg13g2_buf_4
set SRAM_CLOCK_BUFFER_DELAY 0.15
set HOLD_SLACK_MARGIN 0.1
set SETUP_SLACK_MARGIN 0.0

set input_db $::env(RESULTS_DIR)/2_place.odb
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# SRAM clock pins leave the register tree and join it again ahead of the leaves, see below
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# register tree; Liberty's fanout limit of 8 binds the leaves
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3

# nets of the tree below a net, through the buffers that the tree builder added
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "clkbuf*" [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $found
}

proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Each SRAM takes its clock from a buffer of its own, fed from the tree net that arrives about
# SRAM_CLOCK_LEAD before the registers, so that the macro inputs' hold is met by the lead rather
# than by delay cells on every data pin.
set register_latency {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend register_latency [get_property $pin arrival_max_rise]
}
set register_latency [expr {[tcl::mathop::+ {*}$register_latency] / [llength $register_latency]}]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER]
set index 0
foreach {iterm net} $sram_clock_pins {
  set inst [$iterm getInst]
  if {[info exists sram_buffer($inst)]} {
    $iterm connect $sram_buffer($inst)
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach candidate [tree_nets $net] {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || [net_load_count $candidate] >= $CTS_CLUSTER_SIZE} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set cost [expr {abs($register_latency - $SRAM_CLOCK_LEAD - $SRAM_CLOCK_BUFFER_DELAY - $arrival) + $distance * 0.0001}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    set best $net
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $clock_net
  set below [expr {[$inst getOrient] in {R0 MY} ? -20 * $dbu : 20 * $dbu}]
  $buffer setLocation $x [expr {$y + $below}]
  $buffer setPlacementStatus PLACED
  $iterm connect $clock_net
  set sram_buffer($inst) $clock_net
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "cts: register latency %.3f ns at the slow corner" $register_latency]
foreach {iterm net} $sram_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "cts: %s at %.3f ns, %.3f ns ahead" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [expr {$register_latency - [get_property $pin arrival_max_rise]}]]
}

# port budgets follow the tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -digits 3
report_stage 3_cts
report_cts -out_file $reports/3_cts.rpt
write_db $results/3_cts.odb
write_def $results/3_cts.def
write_verilog $results/3_cts.v
