# clock tree
# Leaf clusters are filled up to Liberty's fanout limit of 8 rather than cut at a small span. With the slew
# aim that CTS_ARGS raises, the placement of release 1.0 got a tree of 1,558 cells instead of 2,047, with
# 128 ps at the registers at the slow corner (sign-off allows 150 ps at the typical one), and 10% less
# estimated clock power.
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 300
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
# A_DIN and A_BM hold for 1.05 ns (slow) and 0.41 ns (fast) after the SRAM clock, and a scan flop's
# clock-to-output at a light load is 0.39 and 0.17 ns. With 0.1 ns of margin the SRAM clock must lead
# the registers by 0.76 ns at slow and 0.34 ns at fast; a buffered lead of 0.8 ns at slow shrinks to
# about 0.36 ns at fast with the cells' delays.
set SRAM_CLOCK_LEAD 0.8
set SRAM_CLOCK_BUFFER sg13g2_buf_4
set SRAM_CLOCK_BUFFER_DELAY 0.15
# nearest: the tap whose arrival is nearest to the aim; early: the latest tap that arrives early enough, for a
# lead that a later stage trims to the aim with delay buffers
set SRAM_CLOCK_TAP nearest
# Slew aim for every pin of the clock network, at the slow corner on placement estimates, below the limit so that
# routing leaves room; 0 keeps the tree as it was built
set CLOCK_SLEW_TARGET 0.0
set CLOCK_DRIVER_SIZES {
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
set CLOCK_GATE_BUFFER sg13g2_buf_8
set HOLD_SLACK_MARGIN 0.1
set SETUP_SLACK_MARGIN 0.0
set SLEW_MARGIN 20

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
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3

# Each clock net whose slowest pin misses the aim gets the next larger buffer or inverter as its driver, and a net
# that a clock gate drives gets a buffer beside the gate, which has one size only. Fixed delay cells and the
# largest buffers stay, and their nets are listed.
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}
proc larger_size {master} {
  foreach sizes $::CLOCK_DRIVER_SIZES {
    set size [lsearch -exact $sizes $master]
    if {$size >= 0 && $size < [llength $sizes] - 1} {
      return [lindex $sizes [expr {$size + 1}]]
    }
  }
  return ""
}
proc size_clock_drivers {stage} {
  global CLOCK_SLEW_TARGET CLOCK_GATE_BUFFER
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_buffers 0
  for {set round 1} {$round <= 6} {incr round} {
    set resized 0
    set left {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [clock_net_slew $net] <= $CLOCK_SLEW_TARGET} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} {
        lappend left [$net getName]
      } elseif {[[$inst getMaster] isSequential] || [string match *gcp* $master]} {
        set gate_location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
        set buffer [insert_buffer -buffer_cell $CLOCK_GATE_BUFFER -net [$net getName] -location $gate_location \
          -buffer_name clock_gate_buffer -net_name clock_gate_net]
        [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
        incr gate_buffers
        incr resized
      } elseif {[larger_size $master] ne ""} {
        replace_cell [$inst getName] [larger_size $master]
        incr resized
      } else {
        lappend left [$net getName]
      }
    }
    puts "cts: $stage, round $round of clock driver sizing, $resized drivers larger or buffered, [llength $left] nets left"
    if {$resized == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts: $stage, $gate_buffers clock gate buffers; clock nets over [format %.3f $CLOCK_SLEW_TARGET] ns left: $left"
}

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
proc mean_arrival {clock} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set register_latency [mean_arrival core_clk]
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
    set target [expr {$register_latency - $SRAM_CLOCK_LEAD - $SRAM_CLOCK_BUFFER_DELAY}]
    if {$SRAM_CLOCK_TAP eq "nearest"} {
      set cost [expr {abs($target - $arrival) + $distance * 0.0001}]
    } elseif {$arrival <= $target} {
      set cost [expr {$target - $arrival + $distance * 0.0001}]
    } else {
      continue
    }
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

# In scan shift the tester drives core_clk and hclk in phase from one source. The hclk tree therefore
# gets a chain of buffers ahead of its root that brings its registers to the core registers' mean
# latency, so that paths between the clocks see no more skew than paths within one, at every corner.
set HCLK_DELAY_BUFFER sg13g2_buf_2
set HCLK_DELAY_LIMIT 40
set hclk_port [$block findBTerm hclk]
set hclk_root [lindex [[$hclk_port getNet] getITerms] 0]
lassign [$hclk_root getAvgXY] found root_x root_y
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set hclk_latency [mean_arrival hclk]
set step 0.0
set hclk_delay {}
while {$hclk_latency + $step / 2 < $register_latency} {
  if {[llength $hclk_delay] == $HCLK_DELAY_LIMIT} {
    error "hclk still [format %.3f [expr {$register_latency - $hclk_latency}]] ns early after $HCLK_DELAY_LIMIT buffers"
  }
  set buffer [insert_buffer -buffer_cell $HCLK_DELAY_BUFFER -net [[$hclk_port getNet] getName] \
    -buffer_name hclk_delay -net_name hclk_delay -location $root_location]
  lappend hclk_delay [get_full_name $buffer]
  [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set step [expr {[mean_arrival hclk] - $hclk_latency}]
  set hclk_latency [mean_arrival hclk]
}
set_dont_touch $hclk_delay
puts [format "cts: hclk registers at %.3f ns behind %d buffers, core_clk registers at %.3f ns" \
  $hclk_latency [llength $hclk_delay] $register_latency]

global_connect
detailed_placement
estimate_parasitics -placement

if {$CLOCK_SLEW_TARGET > 0} {
  size_clock_drivers "whole tree"
}
puts [format "cts: register latency %.3f ns at the slow corner" $register_latency]
foreach {iterm net} $sram_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "cts: %s at %.3f ns, %.3f ns ahead" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [expr {$register_latency - [get_property $pin arrival_max_rise]}]]
}

# port budgets follow the tree, so the constraints are read again before repair, with scan shift
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement
repair_design -slew_margin $SLEW_MARGIN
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
