# The register interface's view of the BIST levels, added to a routed layout with decap cells. Only nets whose
# pins change are routed again, and decaps and fill then take the free sites as in the decap stage.

source [file dirname [info script]]/decap_fill.tcl
set input_db $::env(STATUS_BASE_DB)
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set DECAP_FILL 1
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set stage 5_status
set fanout_limit 8

proc eco_fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    eco_fail "no cell $name in the library"
  }
  return $found
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer_or_inverter {cell} {
  set pins {}
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [expr {[lsort $pins] eq {A X} || [lsort $pins] eq {A Y}}]
}

# the input port behind a net through buffers and inverters, with the number of inversions on the way
proc port_behind {net} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_or_inverter [[$driver getInst] getMaster]]} {
      break
    }
    if {[[[$driver getInst] getMaster] findMTerm Y] ne "NULL"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list "" $inversions]
}

# how far a pin at x y would be from the farthest cell on the net
proc distance {net x y} {
  set farthest 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set farthest [expr {max($farthest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1e12
  }
  return $farthest
}

# Pins go to the nearest net of the list with a load to spare. Where that net is over 100 um away, a new buffer
# beside the pin takes one of its loads and serves the pins near it. The list is kept in the global named by the
# argument, so that later calls see the loads and nets added by earlier ones.
proc nearest_spare {candidates x y} {
  set best ""
  foreach net $candidates {
    if {[load_count $net] >= $::fanout_limit} {
      continue
    }
    if {$best eq "" || [distance $net $x $y] < [distance $best $x $y]} {
      set best $net
    }
  }
  return $best
}

proc attach {pin candidates_name} {
  upvar #0 $candidates_name candidates
  lassign [[$pin getInst] getLocation] x y
  set best [nearest_spare $candidates $x $y]
  if {$best eq ""} {
    eco_fail "no net of $candidates_name has a load to spare"
  }
  if {[distance $best $x $y] > 100 * $::dbu} {
    set name "${candidates_name}_[llength $::new_cells]"
    set buffer [new_cell sg13g2_buf_1 "${name}_buffer" $x $y]
    set output [new_net $name]
    [pin $buffer A] connect $best
    lappend ::touched $best
    wire $buffer X $output
    lappend candidates $output
    set best $output
  }
  $pin connect $best
  lappend ::touched $best
  return $best
}

# a bus bit's name as the database holds the netlist's, with its brackets escaped
proc bit_name {base index {suffix ""}} {
  return "$base\\\[$index\\\]$suffix"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    eco_fail "net $name exists already"
  }
  lappend ::touched $net
  return $net
}

proc new_cell {cell_name name x y} {
  set inst [odb::dbInst_create $::block [master $cell_name] $name]
  if {$inst eq "NULL"} {
    eco_fail "instance $name exists already"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc wire {inst name net} {
  [pin $inst $name] connect $net
  lappend ::touched $net
}

# scan data inputs and lockup latch inputs, which belong to the chains rather than the logic
proc is_scan_pin {iterm} {
  set cell [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  return [expr {$name eq "SCD" || ([$cell getName] eq [lindex $::SCAN_LOCKUP_CELL 0] && $name eq "D")}]
}

# the cells of each chain from scan_in to scan_out, through buffers on the way
proc chain_cells {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    eco_fail "no port scan_in\[$index\]"
  }
  set net [$bterm getNet]
  set cells 0
  while {1} {
    set next ""
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      set current [lindex $nets $i]
      foreach out [$current getBTerms] {
        if {[$out getName] eq "scan_out\[$index\]"} {
          return $cells
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_pin $iterm]} {
          if {$next ne ""} {
            eco_fail "chain $index branches at [$current getName]"
          }
          set next $inst
        } elseif {[is_buffer_or_inverter [$inst getMaster]]} {
          set out [$inst findITerm X]
          if {$out eq "NULL"} {
            set out [$inst findITerm Y]
          }
          lappend nets [$out getNet]
        }
      }
    }
    if {$next eq ""} {
      eco_fail "chain $index ends at [$net getName] before scan_out\[$index\]"
    }
    incr cells
    if {$cells > 100000} {
      eco_fail "chain $index does not end"
    }
    set q [$next findITerm Q]
    set net [$q getNet]
  }
}

# the synchronized levels: bit 2 running, bit 3 done, bits 4 to 10 fail
set sync {}
foreach bit {2 3 4 5 6 7 8 9 10} {
  set inst [$block findInst [bit_name u_reg_if.u_sync_status.q $bit \$_DFF_PN0_]]
  if {$inst eq "NULL"} {
    eco_fail "no second stage of the status synchronizer for bit $bit"
  }
  dict set sync $bit $inst
}
set done_sync [[[dict get $sync 3] findITerm Q] getNet]
lassign [[dict get $sync 3] getLocation] origin_x origin_y

set chain_lengths {}
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  lappend chain_lengths [chain_cells $index]
}
puts "eco: chains of $chain_lengths cells at the start"

# hclk: the nets of the tree that clock registers or gates, on buffers as strong as the one of the synchronizer's
# done bit (drive 8 is enough), and the net that drives that buffer
proc drive {cell_name} {
  if {[regexp {_(\d+)$} $cell_name -> strength]} {
    return $strength
  }
  return 0
}

set done_leaf [[[dict get $sync 3] findITerm CLK] getNet]
set leaf_buffer [[$done_leaf getFirstOutput] getInst]
set leaf_cell [[$leaf_buffer getMaster] getName]
set clock_parent [[$leaf_buffer findITerm A] getNet]
set leaf_drive [expr {min([drive $leaf_cell], 8)}]
set clock_leaves {}
set tree [list [[$block findBTerm hclk] getNet]]
set depth [dict create [[lindex $tree 0] getName] 0]
for {set i 0} {$i < [llength $tree]} {incr i} {
  set net [lindex $tree $i]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer_or_inverter [$inst getMaster]]} {
      set out [$inst findITerm X]
      if {$out eq "NULL"} {
        set out [$inst findITerm Y]
      }
      lappend tree [$out getNet]
      dict set depth [[$out getNet] getName] [expr {[dict get $depth [$net getName]] + 1}]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  set driver [$net getFirstOutput]
  if {$sinks > 0 && $driver ne "NULL" && [drive [[[$driver getInst] getMaster] getName]] >= $leaf_drive} {
    lappend clock_leaves $net
  }
}
puts "eco: [llength $tree] nets in the hclk tree, [llength $clock_leaves] leaves on buffers of drive $leaf_drive or more;\
  the synchronizer's done bit is on [$done_leaf getName] ($leaf_cell) under [$clock_parent getName]"

# hresetn and scan_en: every net that takes either to a RESET_B or SCE pin without inversion
set reset_nets {}
set scan_enable_nets {}
foreach inst [$block getInsts] {
  foreach {pin_name port list_name} {RESET_B hresetn reset_nets SCE scan_en scan_enable_nets} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net in [set $list_name]} {
      continue
    }
    lassign [port_behind $net] found inversions
    if {$found eq $port && $inversions % 2 == 0} {
      lappend $list_name $net
    }
  }
}
puts "eco: [llength $reset_nets] hresetn nets and [llength $scan_enable_nets] scan_en nets"

# the loads in the read mux, which move to the view
set view_loads {}
foreach bit [dict keys $sync] {
  set net [[[dict get $sync $bit] findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_scan_pin $iterm]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    eco_fail "bit $bit of the status synchronizer has no load in the logic, or drives a port"
  }
  dict set view_loads $bit $loads
}

proc fill_site_count {} {
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set count 0
  foreach inst [$::block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] eq "CORE_SPACER"} {
      incr count [expr {[$cell getWidth] / $site_width}]
    }
  }
  return $count
}
set start_fill [fill_site_count]

remove_fillers
global_route -start_incremental
set touched {}
set new_cells {}

# the sample before, and the view
set flop_cell [[[dict get $sync 3] getMaster] getName]
set x $origin_x
set y $origin_y
set samples {}
set views {}
set flops {}
foreach bit [dict keys $sync] {
  set index [expr {$bit - 2}]
  set source [[[dict get $sync $bit] findITerm Q] getNet]
  set sample [new_cell $flop_cell [bit_name u_reg_if.bist_status_q $index \$_DFF_PN0_] $x $y]
  set view [new_cell $flop_cell [bit_name u_reg_if.bist_status_seen $index \$_DFFE_PN0P_] $x $y]
  set sample_net [new_net [bit_name u_reg_if.bist_status_q $index]]
  set view_net [new_net [bit_name u_reg_if.bist_status_seen $index]]
  wire $sample D $source
  wire $sample Q $sample_net
  wire $view Q $view_net
  dict set samples $bit $sample_net
  dict set views $bit $view_net
  lappend flops $sample $view
}

# each bit agrees with its sample before
set same {}
foreach bit [dict keys $sync] {
  set index [expr {$bit - 2}]
  set gate [new_cell sg13g2_xnor2_1 [bit_name u_reg_if.bist_status_same_cell $index] $x $y]
  set net [new_net [bit_name u_reg_if.bist_status_same $index]]
  wire $gate A [[[dict get $sync $bit] findITerm Q] getNet]
  wire $gate B [dict get $samples $bit]
  wire $gate Y $net
  lappend same $net
}

# all nine agree, in two copies that share the nine selects under the fanout limit
set low [new_cell sg13g2_and4_1 u_reg_if.bist_status_agree_low_cell $x $y]
set high [new_cell sg13g2_and4_1 u_reg_if.bist_status_agree_high_cell $x $y]
set low_net [new_net u_reg_if.bist_status_agree_low]
set high_net [new_net u_reg_if.bist_status_agree_high]
foreach gate [list $low $high] net [list $low_net $high_net] first {0 4} {
  foreach pin_name {A B C D} offset {0 1 2 3} {
    wire $gate $pin_name [lindex $same [expr {$first + $offset}]]
  }
  wire $gate X $net
}
set agree {}
foreach copy {0 1} {
  set gate [new_cell sg13g2_and3_1 [bit_name u_reg_if.bist_status_steady_cell $copy] $x $y]
  set net [new_net [bit_name u_reg_if.bist_status_steady $copy]]
  wire $gate A $low_net
  wire $gate B $high_net
  wire $gate C [lindex $same 8]
  wire $gate X $net
  lappend agree $net
}

# the view takes the samples when they agree
foreach bit [dict keys $sync] {
  set index [expr {$bit - 2}]
  set next [new_cell sg13g2_mux2_1 [bit_name u_reg_if.bist_status_next_cell $index] $x $y]
  set next_net [new_net [bit_name u_reg_if.bist_status_next $index]]
  wire $next A0 [dict get $views $bit]
  wire $next A1 [[[dict get $sync $bit] findITerm Q] getNet]
  wire $next S [lindex $agree [expr {$index < 5 ? 0 : 1}]]
  wire $next X $next_net
  wire [lindex $flops [expr {2 * $index + 1}]] D $next_net
}

# the read mux takes the view
foreach bit [dict keys $sync] {
  lappend touched [[[dict get $sync $bit] findITerm Q] getNet]
  foreach iterm [dict get $view_loads $bit] {
    $iterm disconnect
    $iterm connect [dict get $views $bit]
  }
}
puts "eco: [llength [concat {*}[dict values $view_loads]]] read mux pins moved from the synchronizer to the view"

# legal sites near the synchronizer for the new cells alone
proc place_new {cells} {
  set held {}
  foreach inst [$::block getInsts] {
    if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_new $new_cells
set placed [llength $new_cells]

# clock: a leaf with a load to spare within 100 um, else a new leaf buffer on the done bit's parent, which
# keeps the tree's depth, else a leaf with a load to spare within 200 um
set by_leaf {}
foreach flop $flops {
  lassign [$flop getLocation] flop_x flop_y
  set leaf [nearest_spare $clock_leaves $flop_x $flop_y]
  if {$leaf ne "" && [distance $leaf $flop_x $flop_y] > 100 * $dbu} {
    if {[load_count $clock_parent] < $fanout_limit} {
      set count [llength $clock_leaves]
      set leaf_buffer [new_cell $leaf_cell clkbuf_leaf_status_${count}_hclk $flop_x $flop_y]
      set leaf [new_net clknet_leaf_status_${count}_hclk]
      wire $leaf_buffer A $clock_parent
      wire $leaf_buffer X $leaf
      $leaf setSigType CLOCK
      lappend clock_leaves $leaf
      dict set depth [$leaf getName] [dict get $depth [$done_leaf getName]]
    } elseif {[distance $leaf $flop_x $flop_y] > 200 * $dbu} {
      set leaf ""
    }
  }
  if {$leaf eq ""} {
    eco_fail "no leaf of the hclk tree can take [$flop getName]"
  }
  wire $flop CLK $leaf
  dict lappend by_leaf [$leaf getName] $flop
}
dict for {name members} $by_leaf {
  puts "eco: [llength $members] new flops on $name"
}

# The chain runs through the new flops leaf by leaf, the leaves deepest in the tree (latest) first, so that no
# link goes from a leaf to a later one. Its last link, into the flop that followed the synchronizer's done bit,
# passes a delay cell, since that flop may be clocked later than any new one.
set successor ""
foreach iterm [$done_sync getITerms] {
  if {![$iterm isOutputSignal] && [is_scan_pin $iterm]} {
    set successor $iterm
  }
}
if {$successor eq ""} {
  eco_fail "the synchronizer's done bit drives no scan input"
}
set leaf_order [lsort -decreasing -command {apply {{a b} {
  expr {[dict get $::depth $a] - [dict get $::depth $b]}
}}} [dict keys $by_leaf]]
set chain_order {}
foreach name $leaf_order {
  lappend chain_order {*}[dict get $by_leaf $name]
}
lassign [[$successor getInst] getLocation] successor_x successor_y
set scan_delay [new_cell sg13g2_dlygate4sd1_1 u_reg_if.bist_status_scan_delay_cell $successor_x $successor_y]
set scan_delay_net [new_net u_reg_if.bist_status_scan_delay]

foreach flop $flops {
  attach [pin $flop RESET_B] reset_nets
  attach [pin $flop SCE] scan_enable_nets
}

# buffers added for the clock, reset or scan enable
if {[llength $new_cells] > $placed} {
  place_new [lrange $new_cells $placed end]
}
foreach inst $new_cells {
  lassign [$inst getLocation] cell_x cell_y
  puts [format "eco: %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}]]
}

# scan: the new flops follow the synchronizer's done bit in its chain
set chain_net $done_sync
set successor_name "[[$successor getInst] getName]/[[$successor getMTerm] getName]"
$successor disconnect
set previous $chain_net
foreach flop $chain_order {
  wire $flop SCD $previous
  set previous [[$flop findITerm Q] getNet]
}
wire $scan_delay A $previous
wire $scan_delay X $scan_delay_net
$successor connect $scan_delay_net
puts "eco: [llength $flops] flops join the chain between [[dict get $sync 3] getName] and $successor_name"

global_connect
set touched [lsort -unique $touched]
foreach net $touched {
  set routed [$net getWire]
  if {$routed ne "NULL"} {
    odb::dbWire_destroy $routed
  }
}
global_route -end_incremental
puts "eco: [llength $new_cells] cells added, [llength $touched] nets routed anew"

detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64
set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]

# every chain again, one of them longer by the new flops
set new_lengths {}
for {set index 0} {$index < $SCAN_CHAINS} {incr index} {
  set length [chain_cells $index]
  lappend new_lengths $length
  puts "scan: chain $index has $length cells"
}
set added [expr {[tcl::mathop::+ {*}$new_lengths] - [tcl::mathop::+ {*}$chain_lengths]}]
if {$added != [llength $flops]} {
  eco_fail "the chains grew by $added cells, not [llength $flops]"
}

# the view's connections as the RTL has them
foreach bit [dict keys $sync] {
  foreach iterm [dict get $view_loads $bit] {
    if {[$iterm getNet] ne [dict get $views $bit]} {
      eco_fail "a read mux pin of bit $bit is not on the view"
    }
  }
}

fill_free_sites $reports/${stage}.txt
global_connect
check_placement -verbose
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set new_sites 0
foreach inst $new_cells {
  incr new_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
}
set end_fill [fill_site_count]
if {$end_fill != $start_fill - $new_sites} {
  eco_fail "decap and fill cells take $end_fill sites, not the start's $start_fill less the new cells' $new_sites"
}
puts "eco: decap and fill cells take $end_fill sites, the start's $start_fill less the new cells' $new_sites"
puts "eco: [count_drc $reports/${stage}_drc_final.rpt] design rule violations, $antennas antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/${stage}.odb
write_def $results/${stage}.def
write_verilog $results/${stage}.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/${stage}.spef
foreach corner {slow fast} {
  read_corner_spef $corner $results/${stage}.spef
}
report_stage $stage
