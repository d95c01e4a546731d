# scan flops replace plain ones pin for pin; SCE takes scan_en, SCD stays open until stitching
proc scan_replace_flops {} {
  global SCAN_FLOPS
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach {plain scan} $SCAN_FLOPS {
    set replacement($plain) [$db findMaster $scan]
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists replacement($master)]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $replacement($master) $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops replaced"
  scan_connect_clock_gates
}

# Synthesis ties SCE low on the clock gates that it infers. Each such gate takes the test enable of
# the RTL's own gates instead, so that scan shift clocks every flop behind it.
proc scan_connect_clock_gates {} {
  global TIE_CELLS
  set block [ord::get_db_block]
  set tie_low [lindex $TIE_CELLS 2]

  # gates by their pins, split by what drives SCE behind buffers
  set tied {}
  set enables {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm GCLK] eq "NULL"} {
      continue
    }
    set source [buffered_source [[$inst findITerm SCE] getNet]]
    if {$source eq "NULL"} {
      lappend tied $inst
      continue
    }
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" && [llength [$source getBTerms]] == 0} {
      lappend tied $inst
    } elseif {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_low} {
      lappend tied $inst
    } elseif {$source ni $enables} {
      lappend enables $source
    }
  }
  if {[llength $enables] != 1} {
    error "scan: the RTL's clock gates have [llength $enables] test enables, not one"
  }
  set test_enable [lindex $enables 0]

  # rewire, then drop the tie cells and buffers that now drive nothing
  foreach inst $tied {
    set iterm [$inst findITerm SCE]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      remove_unloaded $net
    }
    $iterm connect $test_enable
  }
  puts "scan: [llength $tied] clock gates take the test enable [$test_enable getName]"
}

# the net at the root of a chain of buffers
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![buffer_master [[$driver getInst] getMaster]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc buffer_master {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [expr {[lsort $pins] eq {A X}}]
}

# a net with no load left goes, with its driver, and so on up a chain of buffers
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      return
    }
    set driver [[lindex $iterms 0] getInst]
    set next "NULL"
    if {[buffer_master [$driver getMaster]]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# chains by location: the main clock's flops cut into vertical strips of equal count, each walked
# in a snake from south to north. A smaller domain opens the last chain, ahead of a lockup latch,
# so that every scan_out is driven by the main clock as the constraints assume.
proc scan_stitch_chains {} {
  global SCAN_CHAINS SCAN_FLOPS SCAN_LOCKUP_CELL TIE_CELLS
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_masters {}
  foreach {plain scan} $SCAN_FLOPS {
    lappend scan_masters $scan
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    lappend domain($source) $inst
  }
  set domains {}
  foreach entry [lsort -integer -decreasing -index 0 [lmap source [array names domain] {list [llength $domain($source)] $source}]] {
    lappend domains [lindex $entry 1]
  }
  if {[llength $domains] > 2} {
    error "scan: more than two clock domains: $domains"
  }
  set main [lindex $domains 0]
  set total 0
  foreach source $domains {
    incr total [llength $domain($source)]
  }
  set length [expr {int(ceil($total / double($SCAN_CHAINS)))}]
  set other {}
  if {[llength $domains] == 2} {
    set other $domain([lindex $domains 1])
    if {[llength $other] >= $length} {
      error "scan: domain [lindex $domains 1] needs chains of its own"
    }
  }

  # strips of the main domain, west to east, the last one short by the other domain's flops
  set flops [lsort -integer -index 1 [lmap inst $domain($main) {list $inst {*}[scan_location $inst]}]]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set size [expr {$chain < $SCAN_CHAINS - 1 ? $length : [llength $flops] - $start}]
    set strip [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    lappend chains [snake $strip]
  }
  set other [snake [lmap inst $other {list $inst {*}[scan_location $inst]}]]

  # wire each chain from its scan_in to its scan_out
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set previous [port_net scan_in\[$chain\]]
    set members [lindex $chains $chain]
    if {$chain == $SCAN_CHAINS - 1 && $other ne {}} {
      set other [end_clear_of_synchronizers $other]
      set last [lindex $other end]
      set latch [odb::dbInst_create $block [$db findMaster $SCAN_LOCKUP_CELL] scan_lockup_$chain]
      set tie [odb::dbInst_create $block [$db findMaster [lindex $TIE_CELLS 0]] scan_lockup_tie_$chain]
      lassign [$last getLocation] x y
      $latch setLocation $x [expr {$y + $row_height}]
      $latch setPlacementStatus PLACED
      $tie setLocation $x [expr {$y + 2 * $row_height}]
      $tie setPlacementStatus PLACED
      set high [odb::dbNet_create $block scan_lockup_high_$chain]
      [$tie findITerm [lindex $TIE_CELLS 1]] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      set members [concat $other [list $latch] $members]
    }
    set members [end_clear_of_synchronizers $members]
    foreach inst $members {
      if {[[$inst getMaster] getName] eq $SCAN_LOCKUP_CELL} {
        [$inst findITerm D] connect $previous
      } else {
        [$inst findITerm SCD] connect $previous
      }
      set previous [output_net $inst]
    }
    set out [$block findBTerm scan_out\[$chain\]]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
      set iterms [$tied getITerms]
      if {[llength [$tied getBTerms]] == 0 && [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $tied
      }
    }
    $out connect $previous
    puts "scan: chain $chain has [llength $members] cells"
  }
}

# a strip in rows of about forty flops, alternating direction
proc snake {entries} {
  set ordered {}
  set entries [lsort -integer -index 2 $entries]
  set rows [expr {max(1, [llength $entries] / 40)}]
  set per_row [expr {int(ceil([llength $entries] / double($rows)))}]
  for {set row 0} {$row < $rows} {incr row} {
    set band [lrange $entries [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set band [lsort -integer -index 1 {*}[expr {$row % 2 ? "-decreasing" : ""}] $band]
    foreach entry $band {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# A chain must not end on a synchronizer flop, whose capture is unsettled by design, nor pass from one
# into the lockup latch, which would load its first stage with more than its second.
proc end_clear_of_synchronizers {members} {
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [synchronizer_flop [lindex $members $last]]} {
    incr last -1
  }
  if {$last < [llength $members] - 1} {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }
  return $members
}

proc synchronizer_flop {inst} {
  global SCAN_CHAIN_END_AVOID
  foreach pattern $SCAN_CHAIN_END_AVOID {
    if {[string match -nocase $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}
