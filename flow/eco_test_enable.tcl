# The OR of scan_en and test_mode that feeds every clock gate's SCE takes its test_mode input from a tie-low
# cell already in the layout, so that no cell changes and only the two nets whose pins change are routed again.

set input_db $::env(ECO_BASE_DB)
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

proc eco_fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

proc is_buffer_or_inverter {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [expr {[lsort $pins] eq {A X} || [lsort $pins] eq {A Y}}]
}

# the input port behind a net through buffers and inverters, with the number of inversions on the way,
# or an empty port if a cell of any other kind drives it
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

# the cell behind a pin through buffers and inverters, and the number of inversions on the way
proc logic_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set inst [$driver getInst]
    if {![is_buffer_or_inverter [$inst getMaster]]} {
      return [list $inst $inversions]
    }
    if {[[$inst getMaster] findMTerm Y] ne "NULL"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $inversions]
}

# the clock gates, by their pins, and the one cell whose output all their test enables follow
set gates {}
set roots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm GCLK] eq "NULL"} {
    continue
  }
  lappend gates $inst
  lassign [logic_source [$inst findITerm SCE]] root inversions
  if {$root eq "NULL"} {
    eco_fail "clock gate [$inst getName] has no cell behind its SCE"
  }
  dict lappend roots [$root getName] [list [$inst getName] $inversions]
}
if {[dict size $roots] != 1} {
  eco_fail "the [llength $gates] clock gates' test enables come from [dict size $roots] cells, not one: [dict keys $roots]"
}
set root [$block findInst [lindex [dict keys $roots] 0]]
foreach entry [dict get $roots [$root getName]] {
  if {[lindex $entry 1] % 2 != 0} {
    eco_fail "clock gate [lindex $entry 0] takes the test enable inverted"
  }
}
puts "eco: [llength $gates] clock gates take their test enable from [$root getName] ([[$root getMaster] getName])"

# the root must be a two-input OR of scan_en and test_mode, each behind buffers or inverter pairs
set root_master [[$root getMaster] getName]
if {![string match sg13g2_or2_* $root_master]} {
  eco_fail "the test enable comes from $root_master, not a two-input OR"
}
set test_mode_pin ""
set scan_en_pin ""
foreach pin {A B} {
  lassign [port_behind [[$root findITerm $pin] getNet]] port inversions
  if {$inversions % 2 != 0} {
    continue
  }
  if {$port eq "test_mode"} {
    set test_mode_pin $pin
  } elseif {$port eq "scan_en"} {
    set scan_en_pin $pin
  }
}
if {$test_mode_pin eq "" || $scan_en_pin eq ""} {
  eco_fail "[$root getName] does not OR the ports scan_en and test_mode"
}
set old_net [[$root findITerm $test_mode_pin] getNet]
puts "eco: [$root getName]/$test_mode_pin takes test_mode by net [$old_net getName],\
  [$root getName]/$scan_en_pin takes scan_en"

# the nearest tie-low cell with a load to spare under the library's fanout limit
set tie_master [lindex $TIE_CELLS 2]
set tie_pin [lindex $TIE_CELLS 3]
set fanout_limit 8
lassign [$root getLocation] root_x root_y
set best ""
set best_distance ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} {
    continue
  }
  set net [[$inst findITerm $tie_pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads >= $fanout_limit} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} {
  eco_fail "no $tie_master has a load to spare; this change would need a new cell"
}
set tie_net [[$best findITerm $tie_pin] getNet]
set dbu [[$block getTech] getDbUnitsPerMicron]
puts "eco: [$best getName] ($tie_master) drives [$tie_net getName] with\
  [expr {[llength [$tie_net getITerms]] - 1}] loads, [format %.1f [expr {double($best_distance) / $dbu}]] um from the OR"

# the edit: the OR's test_mode input moves to the tie-low net, and both nets are routed anew
global_route -start_incremental
set iterm [$root findITerm $test_mode_pin]
$iterm disconnect
$iterm connect $tie_net
foreach net [list $old_net $tie_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [$root getName]/$test_mode_pin now on [$tie_net getName]; nets [$old_net getName] and [$tie_net getName] routed anew"

detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 64
set antennas [check_antennas -report_file $reports/5_eco_antenna.rpt]
check_placement

# every gate's test enable now follows scan_en alone, through the OR with its other input tied low
foreach inst $gates {
  lassign [logic_source [$inst findITerm SCE]] source inversions
  if {$source ne $root || $inversions % 2 != 0} {
    eco_fail "clock gate [$inst getName] no longer takes the OR's output"
  }
}
set driver [[[$root findITerm $test_mode_pin] getNet] getFirstOutput]
if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master} {
  eco_fail "[$root getName]/$test_mode_pin is not tied low"
}
lassign [port_behind [[$root findITerm $scan_en_pin] getNet]] port inversions
if {$port ne "scan_en" || $inversions % 2 != 0} {
  eco_fail "[$root getName]/$scan_en_pin no longer takes scan_en"
}
puts "eco: [llength $gates] clock gates take scan_en alone as their test enable"

puts "eco: [count_drc $reports/5_eco_drc_final.rpt] design rule violations, $antennas antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/5_eco.odb
write_def $results/5_eco.def
write_verilog $results/5_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_stage 5_eco
