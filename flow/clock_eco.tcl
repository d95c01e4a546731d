# Clock ECO on a routed database: every pin of the clock trees under the slew aim on the flow's extraction, by
# sizing up the drivers of the nets that are over, by copies, repeaters and retaps, or by splitting a net beside its
# driver where no size can.
# Data cells, registers, macros, pins, outline and grid stay; only the nets on changed cells are routed again.

# aim at the slow corner on the flow's extraction, under the limit of 150 ps, which sign-off's own extraction
# (about 12 % more capacitance) reads higher
set CLOCK_SLEW_AIM 0.130
set CLOCK_SLEW_LIMIT 0.150
set CLOCK_DRIVER_SIZES {
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
# cells that split a net beside a driver that cannot be sized: a buffer behind a clock gate or a cell of a fixed
# delay chain, and copies of a buffer or inverter over its range
set CLOCK_SPLIT_SIZES {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
  sg13g2_inv_16}
# cells that give a driver that became early its delay back at its own input, shortest first
set CLOCK_DELAY_CELLS {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# a change that moves its sinks earlier than this at the slow corner gets delay back at the driver's input (ns)
set CLOCK_EARLY_TOLERANCE 0.04
# largest distance between a new or larger cell and the place of the cell that it replaces or stands beside (um)
set CLOCK_ECO_DISPLACEMENT 10
# rows across, the nearest whole number of rows to about 10 um (3.78 um each)
set CLOCK_ECO_ROWS 3
set CLOCK_ECO_ROUNDS 8
# most copies of a driver at its largest size that share its loads
set CLOCK_CLONES_MAX 3
# Loads moved from a net to a nearby net of the same clock at about the same arrival, where no cell can change:
# at most this many loads, and the window of arrival (ns)
set CLOCK_RETAP_MAX 8
# how much later (ns, slow corner) a tap may arrive for an SRAM clock buffer, by macro name pattern; none by default
set CLOCK_SRAM_RETAP_LATE {}
# and how much earlier, which lengthens its lead; the window of the registers' loads by default
set CLOCK_SRAM_RETAP_EARLY {}
set CLOCK_RETAP_WINDOW 0.1
set CLOCK_FANOUT_MAX 8
# A repeater part of the way along a wire with one load, at least CLOCK_REPEATER_LENGTH um from its driver (as the
# crow flies in x plus y), tried after the driver's larger sizes: sizes smallest first, at each fraction of the way
# from the driver to the load in turn. It may not put a macro's lead under its floor. None by default.
set CLOCK_REPEATER_SIZES {}
set CLOCK_REPEATER_FRACTIONS {0.5 0.4 0.6}
set CLOCK_REPEATER_LENGTH 300
# With CLOCK_REPEATER_LEAD_BACK, a repeater that would put a macro's lead under its floor may take that lead back
# from the registers: the branches of the core_clk root net that clock no macro split off behind a buffer beside the
# root's driver, the cell of CLOCK_LEAD_BACK_CELLS with the least delay that brings the lead over its floor with its
# net under the aim.
# The clock tuning then trims the leads that end over the aim and matches hclk to the later registers.
set CLOCK_REPEATER_LEAD_BACK 0
set CLOCK_LEAD_BACK_CELLS {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
# range of the ratio of extracted to estimated slew that a candidate's estimate is scaled by
set CLOCK_SCALE_MAX 1.25
set CLOCK_SCALE_MIN 0.7
set ANTENNA_ROUNDS 3
# 1: the changes and their legalization only, with counts, and no routing or database written
set CLOCK_ECO_TRIAL 0
# The hclk registers' mean kept within HCLK_MATCH_TOLERANCE of the core registers' by delay cells at the hclk
# root, and with CLOCK_TUNE the SRAM clock leads within the aim and over the floor, as the timing ECO's clock
# tuning does
set CLOCK_TUNE_HCLK 1
set CLOCK_TUNE 0
set CLOCK_TUNE_BUFFER sg13g2_buf_2
# the core registers' mean arrival kept at the start's within the tolerance (ns), by cells of CLOCK_DELAY_CELLS on
# the trunk
set CLOCK_KEEP_CORE_MEAN 0
set CLOCK_CORE_MEAN_TOLERANCE 0.03
set HCLK_MATCH_TOLERANCE 0.05
set SRAM_CLOCK_LEAD 0.8
set SRAM_CLOCK_LEAD_TOLERANCE 0.05
set SRAM_CLOCK_LEAD_MIN 0.0
set SRAM_CLOCK_LEAD_KEEP ""

# pins that may stay over the limit after every remedy was tried, each with its reason in the settings; the clock
# check still fails on them
set CLOCK_ECO_OPEN {}

source [file dirname [info script]]/decap_fill.tcl
set results $::env(RESULTS_DIR)
file mkdir $results
if {[info exists ::env(CLOCK_ECO_SETTINGS)]} {
  source $::env(CLOCK_ECO_SETTINGS)
  foreach name [lsort [concat [info vars CLOCK_*] [info vars DECAP_FILL]]] {
    puts "clock eco: $name = [set $name]"
  }
}
if {[info exists ::env(CLOCK_ECO_TRIAL)] && $::env(CLOCK_ECO_TRIAL) ne ""} {
  set CLOCK_ECO_TRIAL $::env(CLOCK_ECO_TRIAL)
}

set input_db $::env(CLOCK_ECO_BASE_DB)
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[lindex [$block getRows] 0] getSite] ne "NULL" ? [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) : 3.78}]
set stage 5_clock_eco

proc eco_fail {message} {
  puts "clock eco: FAIL, $message"
  exit 1
}

# The flow's extraction is nominal: one SPEF, read for every scene of both modes, since a scene left without
# parasitics would time its nets from the library's wire load and show later clocks.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/$name.spef
  foreach corner {slow fast} {
    read_corner_spef $corner $::results/$name.spef
  }
}

# Measures of the routed layout as the clock check takes them: the slow corner alone, func mode, no derates. With
# both corners and both modes in one session, the timer puts the registers behind the clock gates up to 0.3 ns
# later than a session of one corner does, so this session's own arrivals serve only for the estimates of the
# changes, and the leads and the hclk match are corrected by the difference found here.
proc measure {name} {
  global results block measured
  write_def $results/$name.def
  set script [file join [file dirname $::flow_dir] scripts check_clock.tcl]
  set status [catch {exec env CHECK_DEF=$results/$name.def CHECK_SPEF=$results/$name.spef CHECK_SDC=$::env(SDC_FILE) \
    CHECK_CORNER=slow CHECK_MODE=func CHECK_LIBERTY=$::env(SLOW_LIB_FILES) CHECK_REPORT=$results/${name}_latency.tsv \
    CHECK_CLOCK_TREE_SLEW=1 CHECK_CLOCK_SLEW_MAX=$::CLOCK_SLEW_LIMIT CHECK_TREE_LIST=$::CLOCK_SLEW_AIM \
    openroad -exit -no_splash -threads 4 $script 2>@1} output]
  set measured [dict create over {} lead {}]
  set found 0
  foreach line [split $output "\n"] {
    if {[regexp {^core_clk \(slow\): macro clock pin (\S+)/A_CLK at \S+ ns, (\S+) ns ahead} $line -> macro lead]} {
      dict set measured lead $macro $lead
    } elseif {[regexp {^clock \(slow\): register means core_clk (\S+) ns, hclk (\S+) ns} $line -> core hclk]} {
      dict set measured core $core
      dict set measured gap [expr {$core - $hclk}]
      incr found
    } elseif {[regexp {^clock \(slow, func\): tree pin over (\S+) (\S+) ps} $line -> pin slew]} {
      set inst [$block findInst [file dirname $pin]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
        set slew [expr {$slew / 1000.0}]
        if {![dict exists $measured over $net] || [lindex [dict get $measured over $net] 0] < $slew} {
          dict set measured over $net [list $slew $pin]
        }
      }
    } elseif {[regexp {tree slew (PASS|over)} $line]} {
      incr found
    }
  }
  if {$found < 2} {
    eco_fail "the clock check of $name gave no measures (status $status): [lrange [split $output "\n"] end-5 end]"
  }
  # offsets of this session's leads and hclk match from the check's
  global lead_offset gap_offset
  set core_mean [register_mean core_clk]
  dict for {macro lead} [dict get $measured lead] {
    set lead_offset($macro) [expr {$lead - ($core_mean - [get_property [get_pins $macro/A_CLK] arrival_max_rise])}]
  }
  set gap_offset [expr {[dict get $measured gap] - ($core_mean - [register_mean hclk])}]
  set over {}
  dict for {net entry} [dict get $measured over] {
    lappend over [list $net {*}$entry]
  }
  return $over
}

# clock tree: the nets that each clock reaches from its port, and the sinks at their ends
proc tree_nets {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

# worst slew at the input pins of a net, with the pin
proc net_slew {net} {
  set worst [list 0.0 ""]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [pin_of $iterm]
    set slew [pin_slew $pin]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  return $worst
}

proc over_nets {aim} {
  set over {}
  dict for {name net} [tree_nets] {
    lassign [net_slew $net] slew pin
    if {$slew > $aim} {
      lappend over [list $name $slew $pin]
    }
  }
  return $over
}

# register and macro clock pins, and their arrival at the slow corner (latest) and the fast corner (earliest)
proc sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

proc shift_summary {before after} {
  set slow {}
  set fast {}
  set moved {}
  dict for {name times} $after {
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] slow_before fast_before
    lassign $times slow_after fast_after
    set ds [expr {$slow_after - $slow_before}]
    set df [expr {$fast_after - $fast_before}]
    if {abs($ds) > 0.002 || abs($df) > 0.002} {
      lappend slow $ds
      lappend fast $df
      lappend moved $name
    }
  }
  if {$moved eq ""} {
    return [list 0 0.0 0.0 0.0 0.0 {}]
  }
  return [list [llength $moved] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $moved]
}

proc larger_sizes {master} {
  foreach sizes $::CLOCK_DRIVER_SIZES {
    set size [lsearch -exact $sizes $master]
    if {$size >= 0} {
      return [lrange $sizes [expr {$size + 1}] end]
    }
  }
  return {}
}

proc location_of {inst} {
  return [lmap value [$inst getLocation] {expr {$value / double($::dbu)}}]
}

# Candidate changes are judged on placement estimates, scaled by the ratio of the extracted to the estimated slew
# of the net before the change; arrivals are compared on the same estimates.
proc estimated {} {
  estimate_parasitics -placement
}

proc new_name {prefix} {
  global block
  for {set index 0} {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} \
    {incr index} {}
  return ${prefix}_$index
}

# a buffer beside the driver that takes the loads given (all of the net's loads by default)
proc split_net {net master loads} {
  global block
  set driver [[$net getFirstOutput] getInst]
  set name [new_name clock_eco_split]
  set args [list -buffer_cell $master -net [$net getName] -location [location_of $driver] -buffer_name $name \
    -net_name ${name}_net]
  if {$loads ne ""} {
    lappend args -load_pins [lmap iterm $loads {pin_of $iterm}]
  }
  set buffer [$block findInst [get_full_name [insert_buffer {*}$args]]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  return $buffer
}

# A buffer that insert_buffer -net put beside a driver taken out: that call leaves the net's name on the buffer's
# output, so the driver's side joins the output net, which keeps its name.
proc unbuffer_to_output {name} {
  global block
  set inst [$block findInst $name]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {[llength [$input getBTerms]] > 0} {
    eco_fail "$name is driven by a port, and cannot be taken out"
  }
  foreach iterm [$input getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    [$iterm getInst] setDoNotTouch $held
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input
}

# A buffer taken out, its loads joined to its input net, which keeps its name, since the repairs find nets by
# name. Done on the database, since the resizer keeps a buffer that a port drives.
proc unbuffer {name} {
  global block
  set inst [$block findInst $name]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    eco_fail "$name drives a port, and cannot be taken out"
  }
  foreach load [$output getITerms] {
    set held [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    if {[$load getInst] ne $inst} {
      $load connect $input
    }
    [$load getInst] setDoNotTouch $held
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the loads of a net in k groups by place: centres start at the load farthest from the driver and then at the load
# farthest from every centre so far, and loads go to their nearest centre; the group nearest the driver first
proc load_groups {net k} {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < $k} {
    return {}
  }
  set centres [list [list $dx $dy]]
  for {set i 0} {$i < $k} {incr i} {
    set far ""
    foreach load $loads {
      lassign $load iterm x y
      set nearest [tcl::mathfunc::min {*}[lmap c $centres {expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}}]]
      if {$far eq "" || $nearest > [lindex $far 0]} {
        set far [list $nearest $x $y]
      }
    }
    lappend centres [lrange $far 1 2]
  }
  set centres [lrange $centres 1 end]
  for {set pass 0} {$pass < 10} {incr pass} {
    set groups [lrepeat $k {}]
    foreach load $loads {
      lassign $load iterm x y
      set best 0
      for {set i 1} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        lassign [lindex $centres $best] bx by
        if {abs($x - $cx) + abs($y - $cy) < abs($x - $bx) + abs($y - $by)} {
          set best $i
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $groups $i]
      if {$group ne ""} {
        lset centres $i [list [expr {[tcl::mathop::+ {*}[lmap l $group {lindex $l 1}]] / [llength $group]}] \
          [expr {[tcl::mathop::+ {*}[lmap l $group {lindex $l 2}]] / [llength $group]}]]
      }
    }
  }
  set ordered [lsort -integer -index 0 [lmap c $centres g $groups {list [expr {int(abs([lindex $c 0] - $dx) \
    + abs([lindex $c 1] - $dy))}] [lmap l $g {lindex $l 0}]}]]
  return [lmap entry $ordered {expr {[lindex $entry 1] eq "" ? [continue] : [lindex $entry 1]}}]
}

proc is_sram_clock {name} {
  return [expr {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]}]
}

# a copy of the driver beside it, on the same input net, that takes the loads given
proc clone_split {net loads} {
  global block
  set driver [[$net getFirstOutput] getInst]
  set name [new_name clock_eco_clone]
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $output setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $output
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $clone setLocation {*}[$driver getLocation]
  $clone setPlacementStatus PLACED
  return $clone
}

proc unclone {clone net} {
  foreach iterm [$clone getITerms] {
    set output [$iterm getNet]
    if {[$iterm isOutputSignal] && $output ne "NULL"} {
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      $iterm disconnect
      odb::dbNet_destroy $output
    }
  }
  odb::dbInst_destroy $clone
}

# Legalization of the cells of one change with every other cell locked: each must land within
# CLOCK_ECO_DISPLACEMENT along the rows and CLOCK_ECO_ROWS rows across them of the place that it was given (the old place of a resized cell, the driver's place for
# a new one). Returns the distances, or an empty list where a cell found no room there.
proc place_change {cells} {
  global block dbu CLOCK_ECO_DISPLACEMENT CLOCK_ECO_ROWS
  set origins {}
  foreach name $cells {
    dict set origins $name [[$block findInst $name] getLocation]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $origins [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement [list $CLOCK_ECO_DISPLACEMENT \
    [expr {int(ceil($CLOCK_ECO_ROWS * $::row_height))}]]} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set distances {}
  dict for {name origin} $origins {
    lassign $origin x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set dx [expr {abs($x1 - $x0) / double($dbu)}]
    set dy [expr {abs($y1 - $y0) / double($dbu)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$failed || $dx > $CLOCK_ECO_DISPLACEMENT || $dy > $CLOCK_ECO_ROWS * $::row_height + 0.01} {
      puts [format "clock eco: no room for %s within %d um (%s)" $name $CLOCK_ECO_DISPLACEMENT \
        [expr {$failed ? $message : [format "%.2f um away" $distance]}]]
      return {}
    }
    lappend distances [list $name $distance]
  }
  return $distances
}

# Candidate changes of a net, in order. A buffer or inverter: each larger size; then copies of it beside it, on
# its input net, that share its loads (2 to CLOCK_CLONES_MAX + 1 groups, each size of CLOCK_SPLIT_SIZES of its
# kind), which add no stage. A clock gate or a fixed delay cell: a buffer beside it that takes all its loads, each
# size of CLOCK_SPLIT_SIZES. With CLOCK_REPEATER_SIZES, a long wire with one load: a repeater part of the way along
# it. Last, retaps of the farthest loads.
proc candidates {net} {
  global CLOCK_SPLIT_SIZES CLOCK_CLONES_MAX
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set fixed [expr {[$driver isDoNotTouch] || [[$driver getMaster] isSequential] || [string match *gcp* $master]}]
  set list {}
  # a copy of the cell that a port drives would load the port
  set on_port 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      set on_port 1
    }
  }
  if {!$fixed} {
    foreach size [larger_sizes $master] {
      lappend list [list resize $size]
    }
    for {set k 2} {$k <= ($on_port ? 1 : $CLOCK_CLONES_MAX + 1)} {incr k} {
      foreach size [lsearch -all -inline -glob $CLOCK_SPLIT_SIZES [regsub {_[0-9]+$} $master ""]_*] {
        lappend list [list clone $k $size]
      }
    }
  } else {
    foreach size [lsearch -all -inline -glob $CLOCK_SPLIT_SIZES sg13g2_buf_*] {
      lappend list [list split all $size]
    }
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$::CLOCK_REPEATER_SIZES ne "" && [llength $loads] == 1} {
    lassign [[$net getFirstOutput] getAvgXY] found dx dy
    lassign [[lindex $loads 0] getAvgXY] found lx ly
    if {(abs($lx - $dx) + abs($ly - $dy)) / double($::dbu) >= $::CLOCK_REPEATER_LENGTH} {
      foreach fraction $::CLOCK_REPEATER_FRACTIONS {
        foreach size $::CLOCK_REPEATER_SIZES {
          lappend list [list repeat $fraction $size]
        }
      }
    }
  }
  for {set count 1} {$count <= $::CLOCK_RETAP_MAX} {incr count} {
    lappend list [list retap $count]
  }
  return $list
}

# a change applied: its new or resized cells and the nets whose slew it decides
proc apply_change {net change} {
  global block
  set driver [[$net getFirstOutput] getInst]
  switch [lindex $change 0] {
    resize {
      replace_cell [$driver getName] [lindex $change 1]
      return [list [list [$driver getName]] [list $net]]
    }
    clone {
      lassign $change kind k size
      set groups [load_groups $net $k]
      if {[llength $groups] < $k} {
        return {}
      }
      set master [[ord::get_db] findMaster $size]
      set clones {}
      set nets [list $net]
      foreach group [lrange $groups 1 end] {
        set clone [clone_split $net $group]
        $clone swapMaster $master
        lappend clones [$clone getName]
        foreach iterm [$clone getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
          }
        }
      }
      return [list $clones $nets]
    }
    retap {
      set plan [retap_plan $net [lindex $change 1]]
      if {[llength $plan] < [lindex $change 1]} {
        return {}
      }
      set nets [list $net]
      set moves {}
      foreach move $plan {
        lassign $move iterm tap
        $iterm disconnect
        $iterm connect $tap
        lappend nets $tap
        lappend moves [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$tap getName]
      }
      set ::retap_moves $moves
      return [list {} $nets]
    }
    repeat {
      lassign $change kind fraction size
      set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      lassign [[$net getFirstOutput] getAvgXY] found dx dy
      lassign [$load getAvgXY] found lx ly
      set location [list [expr {($dx + $fraction * ($lx - $dx)) / double($::dbu)}] \
        [expr {($dy + $fraction * ($ly - $dy)) / double($::dbu)}]]
      set name [new_name clock_eco_repeater]
      set buffer [insert_buffer -buffer_cell $size -load_pins [list [pin_of $load]] -location $location \
        -buffer_name $name -net_name ${name}_net]
      set buffer [$block findInst [get_full_name $buffer]]
      set output [[$buffer findITerm X] getNet]
      $output setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $output setNonDefaultRule [$net getNonDefaultRule]
      }
      return [list [list [$buffer getName]] [list $net $output]]
    }
    split {
      lassign $change kind share size
      set loads [expr {$share eq "all" ? {} : [lindex [load_groups $net 2] 1]}]
      set buffer [split_net $net $size $loads]
      set output [[$buffer findITerm X] getNet]
      if {[$net getNonDefaultRule] ne "NULL"} {
        $output setNonDefaultRule [$net getNonDefaultRule]
      }
      return [list [list [$buffer getName]] [list $net $output]]
    }
  }
}

proc undo_change {net change cells master location} {
  global block
  set driver [[$net getFirstOutput] getInst]
  switch [lindex $change 0] {
    resize {
      replace_cell [$driver getName] $master
      $driver setOrient [lindex $location 1]
      $driver setLocation {*}[lindex $location 0]
    }
    clone {
      foreach name $cells {
        unclone [$block findInst $name] $net
      }
    }
    split - repeat {
      foreach name $cells {
        if {[[[[$block findInst $name] findITerm X] getNet] getName] eq [$net getName]} {
          unbuffer_to_output $name
        } else {
          unbuffer $name
        }
      }
    }
    retap {
      foreach {pin tap} $::retap_moves {
        set iterm [$block findITerm $pin]
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}

# The first cell above a net through buffers and inverters (a clock gate, or the port), with the number of
# inversions on the way: loads may move only between nets with the same source and parity.
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port:[[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend input $iterm
      }
    }
    if {[llength $input] != 1 || [$master isSequential] || [string match *gcp* [$master getName]]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match *inv* [$master getName]]} {
      incr inversions
    }
    set net [[lindex $input 0] getNet]
  }
  return [list "" $inversions]
}

# nets of the tree below a pin through the clock cells it feeds
proc nets_below {iterm tree} {
  set found {}
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {[$output isOutputSignal] && $net ne "NULL" && [dict exists $tree [$net getName]]} {
      lappend found [$net getName]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found {*}[nets_below $load $tree]
        }
      }
    }
  }
  return $found
}

# the value of the first pattern of a list of pattern and value pairs that a name matches
proc pattern_value {pairs name default} {
  foreach {pattern value} $pairs {
    if {[string match $pattern $name]} {
      return $value
    }
  }
  return $default
}

# the macro that a cell clocks through buffers alone, or empty
proc sram_of {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      return ""
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set next ""
    foreach load $loads {
      if {[[[$load getInst] getMaster] isBlock]} {
        return [[$load getInst] getName]
      }
      set next [$load getInst]
    }
    if {[llength $loads] != 1 || [[$next getMaster] isSequential]} {
      return ""
    }
    set inst $next
  }
  return ""
}

# For each of the farthest loads of a net, the nearest other net of the tree with the same source and parity,
# a sizable buffer or inverter as its driver, room under the fanout limit, and an arrival at its driver within
# CLOCK_RETAP_WINDOW of the net's own.
proc retap_plan {net count} {
  global block CLOCK_RETAP_WINDOW CLOCK_FANOUT_MAX
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set arrival [get_property [pin_of $driver] arrival_max_rise]
  set source [clock_source $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  set taps {}
  set tree [tree_nets]
  # no tap below the net, so that no move closes a loop
  set below {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach name [nets_below $iterm $tree] {
        dict set below $name 1
      }
    }
  }
  dict for {name each} $tree {
    if {$name eq [$net getName] || [dict exists $below $name] || [$each getFirstOutput] eq "NULL"
        || [sram_of [[$each getFirstOutput] getInst]] ne "" || [string match *sram_clock* $name]} {
      continue
    }
    set tap_driver [[$each getFirstOutput] getInst]
    if {[$tap_driver isDoNotTouch] || [larger_sizes [[$tap_driver getMaster] getName]] eq ""
        && ![string match *_16 [[$tap_driver getMaster] getName]]} {
      continue
    }
    set loads_on [llength [lmap iterm [$each getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads_on >= $CLOCK_FANOUT_MAX} {
      continue
    }
    set tap_arrival [get_property [pin_of [$each getFirstOutput]] arrival_max_rise]
    if {[clock_source $each] ne $source} {
      continue
    }
    lassign [[$each getFirstOutput] getAvgXY] found tx ty
    lappend taps [list $each $tx $ty $loads_on $tap_arrival]
  }
  set plan {}
  set used {}
  foreach entry [lsort -real -decreasing -index 1 $loads] {
    if {[llength $plan] == $count} {
      break
    }
    set iterm [lindex $entry 0]
    # an SRAM clock buffer goes to a tap no later and no earlier than its macro's budgets allow
    set macro [sram_of [$iterm getInst]]
    set latest [expr {$macro eq "" ? $arrival + $CLOCK_RETAP_WINDOW
      : $arrival + 0.01 + [pattern_value $::CLOCK_SRAM_RETAP_LATE $macro 0.0]}]
    set earliest [expr {$macro eq "" ? $arrival - $CLOCK_RETAP_WINDOW
      : $arrival - [pattern_value $::CLOCK_SRAM_RETAP_EARLY $macro $CLOCK_RETAP_WINDOW]}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach tap $taps {
      lassign $tap each tx ty loads_on tap_arrival
      if {$tap_arrival > $latest || $tap_arrival < $earliest} {
        continue
      }
      set taken [expr {[dict exists $used [$each getName]] ? [dict get $used [$each getName]] : 0}]
      if {$loads_on + $taken >= $CLOCK_FANOUT_MAX} {
        continue
      }
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$distance < [lindex $entry 1] && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $each $distance]
      }
    }
    if {$best ne ""} {
      lappend plan [list $iterm [lindex $best 0]]
      dict incr used [[lindex $best 0] getName]
    }
  }
  return $plan
}

# One change for a net over the aim: the first candidate whose estimate meets the aim and whose cells find room;
# where none does, of those whose estimate is under the net's extracted slew, the lowest that finds room, to be
# judged again once routed.
proc repair_net {name scale now} {
  global block CLOCK_SLEW_AIM
  set net [$block findNet $name]
  if {[$net getFirstOutput] eq "NULL"} {
    return [list port $name]
  }
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set location [list [$driver getLocation] [$driver getOrient]]
  set others {}
  foreach pass {aim lowest} {
    set list [expr {$pass eq "aim" ? [candidates $net] : [lmap entry [lsort -real -index 1 $others] {lindex $entry 0}]}]
    foreach candidate $list {
      set applied [apply_change $net $candidate]
      if {$applied eq ""} {
        continue
      }
      lassign $applied cells nets
      estimated
      set slew 0.0
      foreach each $nets {
        set slew [expr {max($slew, [lindex [net_slew $each] 0])}]
      }
      set slew [expr {$slew * $scale}]
      set change [expr {[lindex $candidate 0] eq "retap" ? [list retap $::retap_moves] : $candidate}]
      puts [format "clock eco: candidate for %s: %s, estimated %.1f ps" $name $change [expr {$slew * 1000}]]
      # a repeater delays the macro behind it: its lead must stay over its floor, or take delay back from the
      # registers
      if {[lindex $candidate 0] eq "repeat" && ($pass eq "lowest" || $slew <= $CLOCK_SLEW_AIM)} {
        set macro [sram_of [$block findInst [lindex $cells 0]]]
        if {$macro ne "" && [set lead [lead_of $macro]] < [lead_floor $macro]} {
          set back [expr {$::CLOCK_REPEATER_LEAD_BACK ? [lead_back $macro] : {}}]
          if {$back eq ""} {
            puts [format "clock eco: candidate for %s: %s would put the lead of %s at %.3f ns, under its floor of %.3f ns" \
              $name $change $macro $lead [lead_floor $macro]]
            undo_change $net $candidate $cells $master $location
            set net [$block findNet $name]
            continue
          }
          lassign $back delay_cell delay_names
          puts [format "clock eco: candidate for %s: %s would put the lead of %s at %.3f ns, under its floor of %.3f ns; %s (%s) at the register branches bring it to %.3f ns" \
            $name $change $macro $lead [lead_floor $macro] [join $delay_names { }] $delay_cell [lead_of $macro]]
          lappend cells {*}$delay_names
          set change [list {*}$change lead back $delay_cell]
        }
      }
      if {$pass eq "lowest" || $slew <= $CLOCK_SLEW_AIM} {
        set placed [expr {$cells eq "" ? {{none 0.0}} : [place_change $cells]}]
        if {$placed ne ""} {
          estimated
          return [list [expr {$pass eq "aim" ? "meets" : "lowest"}] [$driver getName] $master $change $cells $placed $slew]
        }
      } elseif {$slew < $now - 0.005} {
        lappend others [list $candidate $slew]
      }
      undo_change $net $candidate $cells $master $location
      set net [$block findNet $name]
    }
  }
  estimated
  return {}
}

# the branches of the core_clk root net (the output of the cell that the port drives) below which no macro is
# clocked, by their input pins
proc register_branches {} {
  set tree [tree_nets]
  set root ""
  foreach iterm [[[port_load core_clk] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getNet]
    }
  }
  if {$root eq "" || $root eq "NULL"} {
    return {}
  }
  set branches {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set macro 0
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
    foreach name [nets_below $iterm $tree] {
      foreach load [[dict get $tree $name] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          set macro 1
        }
      }
    }
    if {!$macro} {
      lappend branches $iterm
    }
  }
  return $branches
}

# A macro's lead taken back from the registers: the register branches of the root net split off behind a buffer
# beside the root's driver, the cell of CLOCK_LEAD_BACK_CELLS with the least delay that brings the lead over its
# floor, with its net under the aim and room within the legalization's bounds. Returns the cell and the new cell's
# name, or nothing.
proc lead_back {macro} {
  global block CLOCK_LEAD_BACK_CELLS CLOCK_SLEW_AIM
  set branches [register_branches]
  if {$branches eq ""} {
    return {}
  }
  set root [[port_load core_clk] getInst]
  set best ""
  foreach pass {try apply} {
    foreach cell [expr {$pass eq "try" ? $CLOCK_LEAD_BACK_CELLS : [list [lindex $best 0]]}] {
      set name [new_name clock_eco_lead_back]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $branches {pin_of $iterm}] \
        -location [location_of $root] -buffer_name $name -net_name ${name}_net]
      set name [get_full_name $buffer]
      [[[$block findInst $name] findITerm X] getNet] setSigType CLOCK
      estimated
      if {$pass eq "apply"} {
        return [list $cell [list $name]]
      }
      set slew [lindex [net_slew [[[$block findInst $name] findITerm X] getNet]] 0]
      set lead [lead_of $macro]
      set room [expr {[place_change [list $name]] ne ""}]
      puts [format "clock eco: lead back for %s with %s: lead %.3f ns, slew %.1f ps%s" $macro $cell $lead \
        [expr {$slew * 1000}] [expr {$room ? "" : ", no room"}]]
      if {$room && $lead >= [lead_floor $macro] && $slew <= $CLOCK_SLEW_AIM && ($best eq "" || $lead < [lindex $best 1])} {
        set best [list $cell $lead]
      }
      unbuffer $name
    }
    estimated
    if {$best eq ""} {
      return {}
    }
  }
}

# delay back at a driver's input where its change moved its sinks early: the cell among CLOCK_DELAY_CELLS whose
# estimated shift at the slow corner comes nearest zero without making them late
proc delay_back {inst_name reference} {
  global block CLOCK_DELAY_CELLS
  set inst [$block findInst $inst_name]
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lassign [shift_summary $reference [sink_arrivals]] count slow_min slow_max fast_min fast_max
  set best [list "" [expr {($slow_min + $slow_max) / 2}] [expr {($fast_min + $fast_max) / 2}]]
  foreach cell $CLOCK_DELAY_CELLS {
    set name [new_name clock_eco_delay]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [pin_of $input]] -location [location_of $inst] \
      -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    estimated
    lassign [shift_summary $reference [sink_arrivals]] count slow_min slow_max fast_min fast_max
    unbuffer [$buffer getName]
    set slow [expr {($slow_min + $slow_max) / 2}]
    set fast [expr {($fast_min + $fast_max) / 2}]
    if {abs($slow) + abs($fast) < abs([lindex $best 1]) + abs([lindex $best 2]) - 0.01} {
      set best [list $cell $slow $fast]
    }
  }
  estimated
  if {[lindex $best 0] eq ""} {
    return {}
  }
  set name [new_name clock_eco_delay]
  set buffer [insert_buffer -buffer_cell [lindex $best 0] -load_pins [list [pin_of $input]] \
    -location [location_of $inst] -buffer_name $name -net_name ${name}_net]
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  if {[place_change [list [$buffer getName]]] eq ""} {
    unbuffer [$buffer getName]
    estimated
    return {}
  }
  estimated
  return [list [$buffer getName] {*}$best]
}

# SRAM clock leads and the hclk match on the current parasitics (the grade's clock tuning)
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# SRAM_CLOCK_LEAD_MIN: one floor for every macro, or pairs of a macro name pattern and its floor
proc lead_floor {macro} {
  if {[llength $::SRAM_CLOCK_LEAD_MIN] == 1} {
    set floor $::SRAM_CLOCK_LEAD_MIN
  } else {
    set floor [pattern_value $::SRAM_CLOCK_LEAD_MIN $macro 0.0]
  }
  # with SRAM_CLOCK_LEAD_KEEP, no lead shorter than at the start by more than that
  if {$::SRAM_CLOCK_LEAD_KEEP ne "" && [dict exists $::start_leads $macro]} {
    set floor [expr {max($floor, [dict get $::start_leads $macro] - $::SRAM_CLOCK_LEAD_KEEP)}]
  }
  return $floor
}

proc tune_needed {} {
  global block HCLK_MATCH_TOLERANCE SRAM_CLOCK_LEAD SRAM_CLOCK_LEAD_TOLERANCE SRAM_CLOCK_LEAD_MIN CLOCK_TUNE
  if {abs([hclk_gap]) > $HCLK_MATCH_TOLERANCE} {
    return 1
  }
  if {!$CLOCK_TUNE} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set lead [lead_of [$inst getName]]
      if {$lead > $SRAM_CLOCK_LEAD + $SRAM_CLOCK_LEAD_TOLERANCE || $lead < [lead_floor [$inst getName]]} {
        return 1
      }
    }
  }
  return 0
}

# The core registers' mean arrival at the slow corner back to the start's: delay cells ahead of the core_clk root,
# or fewer of them, since the repairs take delay out of the tree and the hclk tree, the SRAM leads and the port
# budgets all count from that mean.
proc core_mean_off {} {
  global CLOCK_KEEP_CORE_MEAN CLOCK_CORE_MEAN_TOLERANCE start_core_mean
  if {!$CLOCK_KEEP_CORE_MEAN} {
    return 0
  }
  return [expr {abs([register_mean core_clk] - $start_core_mean) > $CLOCK_CORE_MEAN_TOLERANCE}]
}

# the clock cell that a clock port drives, past the antenna diodes on the port's net
proc port_load {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![string match -nocase *antenna* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  eco_fail "the $port port drives no clock cell"
}

proc keep_core_mean {target} {
  global block CLOCK_KEEP_CORE_MEAN CLOCK_CORE_MEAN_TOLERANCE
  set changes {}
  if {!$CLOCK_KEEP_CORE_MEAN} {
    return $changes
  }
  for {set step 0} {$step < 12} {incr step} {
    set gap [expr {$target - [register_mean core_clk]}]
    # the trunk: the cells from the port down while each net has one clock cell as its load
    set trunk {}
    set iterm [port_load core_clk]
    while {1} {
      lappend trunk $iterm
      set output [lindex [lmap each [[$iterm getInst] getITerms] {expr {[$each isOutputSignal] ? $each : [continue]}}] 0]
      set loads [lmap each [[$output getNet] getITerms] {expr {[$each isInputSignal]
        && ![string match -nocase *antenna* [[[$each getInst] getMaster] getName]] ? $each : [continue]}}]
      if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        break
      }
      set iterm [lindex $loads 0]
    }
    if {$gap > $CLOCK_CORE_MEAN_TOLERANCE} {
      # the delay cell whose step leaves the smallest gap, beside the first cell of the trunk with room
      set placed ""
      foreach iterm $trunk {
        if {[[$iterm getInst] isDoNotTouch]} {
          continue
        }
        set best ""
        foreach cell $::CLOCK_DELAY_CELLS {
          set name [new_name clock_eco_root_delay]
          set buffer [insert_buffer -buffer_cell $cell -load_pins [list [pin_of $iterm]] \
            -buffer_name $name -net_name ${name}_net -location [location_of [$iterm getInst]]]
          set name [get_full_name $buffer]
          [[[$block findInst $name] findITerm X] getNet] setSigType CLOCK
          estimated
          set left [expr {abs($target - [register_mean core_clk])}]
          unbuffer $name
          if {$left < abs($gap) - 0.01 && ($best eq "" || $left < [lindex $best 1])} {
            set best [list $cell $left]
          }
        }
        estimated
        if {$best eq ""} {
          break
        }
        set name [new_name clock_eco_root_delay]
        set buffer [insert_buffer -buffer_cell [lindex $best 0] -load_pins [list [pin_of $iterm]] \
          -buffer_name $name -net_name ${name}_net -location [location_of [$iterm getInst]]]
        set name [get_full_name $buffer]
        [[[$block findInst $name] findITerm X] getNet] setSigType CLOCK
        if {[place_change [list $name]] ne ""} {
          set placed [list $name [lindex $best 0]]
          break
        }
        unbuffer $name
      }
      if {$placed eq ""} {
        lappend changes [format "core_clk registers %.3f ns early, and no delay cell with room beside the trunk narrows it" $gap]
        break
      }
      lappend changes [format "add %s (%s), core_clk registers %.3f ns early" {*}$placed $gap]
    } elseif {$gap < -$CLOCK_CORE_MEAN_TOLERANCE
        && [set delays [lmap iterm $trunk {expr {[string match clock_eco_root_delay* [[$iterm getInst] getName]]
          ? [[$iterm getInst] getName] : [continue]}}]] ne ""} {
      lappend changes [format "remove %s, core_clk registers %.3f ns late" [lindex $delays 0] [expr {-$gap}]]
      unbuffer [lindex $delays 0]
    } else {
      break
    }
    estimated
  }
  return $changes
}

proc report_leads {label} {
  global block
  set leads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend leads [format "%s %.3f" [$inst getName] [lead_of [$inst getName]]]
    }
  }
  puts [format "clock eco: %s, as the clock check reads them: core_clk register mean %.3f ns, hclk minus core_clk %+.3f ns; SRAM leads %s" \
    $label [dict get $::measured core] [expr {-[hclk_gap]}] [join $leads {, }]]
}

# chain of tune buffers behind an SRAM clock buffer, nearest the SRAM first
proc sram_tune_chain {inst} {
  set chain {}
  set net [[$inst findITerm A_CLK] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match *sram*tune* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc hclk_gap {} {
  return [expr {[register_mean core_clk] - [register_mean hclk] + $::gap_offset}]
}

# an SRAM's lead over the core registers' mean, as the clock check would read it
proc lead_of {macro} {
  set offset [expr {[info exists ::lead_offset($macro)] ? $::lead_offset($macro) : 0.0}]
  return [expr {[register_mean core_clk] - [get_property [get_pins $macro/A_CLK] arrival_max_rise] + $offset}]
}

proc add_hclk_tune {} {
  global block CLOCK_TUNE_BUFFER
  set first [[port_load hclk] getInst]
  set name [new_name clock_eco_hclk_tune]
  set buffer [insert_buffer -buffer_cell $CLOCK_TUNE_BUFFER -net [[[$block findBTerm hclk] getNet] getName] \
    -buffer_name $name -net_name ${name}_net -location [location_of $first]]
  set name [get_full_name $buffer]
  [[[$block findInst $name] findITerm X] getNet] setSigType CLOCK
  if {[place_change [list $name]] eq ""} {
    unbuffer $name
    return ""
  }
  set_dont_touch [list $buffer]
  return $name
}

# the SRAM clock buffer ahead of a macro's tune chain
proc sram_buffer {inst} {
  set net [[$inst findITerm A_CLK] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match *tune* [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A late SRAM branch without tune buffers to give up takes an earlier tap: the nearest net of its source and parity
# that arrives between deficit and deficit + 0.2 ns earlier than its own.
proc earlier_tap {inst deficit} {
  global block CLOCK_FANOUT_MAX
  set buffer [sram_buffer $inst]
  set input [$buffer findITerm A]
  set own [$input getNet]
  set arrival [get_property [pin_of [$own getFirstOutput]] arrival_max_rise]
  set source [clock_source $own]
  lassign [$input getAvgXY] found x y
  set best ""
  dict for {name each} [tree_nets] {
    set driver [$each getFirstOutput]
    if {$driver eq "NULL" || $name eq [$own getName] || [string match *sram_clock* $name]
        || [sram_of [$driver getInst]] ne "" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    set tap_arrival [get_property [pin_of $driver] arrival_max_rise]
    if {$tap_arrival > $arrival - $deficit || $tap_arrival < $arrival - $deficit - 0.2} {
      continue
    }
    set loads [llength [lmap iterm [$each getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= $CLOCK_FANOUT_MAX || [clock_source $each] ne $source} {
      continue
    }
    lassign [$driver getAvgXY] found tx ty
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $each $distance]
    }
  }
  if {$best eq ""} {
    return ""
  }
  $input disconnect
  $input connect [lindex $best 0]
  return [format "%s/A from %s to %s, %.0f um away" [$buffer getName] [$own getName] [[lindex $best 0] getName] \
    [expr {[lindex $best 1] / double($::dbu)}]]
}

proc tune_clocks {} {
  global block HCLK_MATCH_TOLERANCE SRAM_CLOCK_LEAD SRAM_CLOCK_LEAD_TOLERANCE CLOCK_TUNE_BUFFER CLOCK_TUNE
  set changes {}
  # hclk against the core registers: a tune buffer more at the hclk root, or one less, while that narrows the gap
  for {set step 0} {$step < 10} {incr step} {
    set first [[port_load hclk] getInst]
    set gap [hclk_gap]
    if {$gap > $HCLK_MATCH_TOLERANCE} {
      set name [add_hclk_tune]
      if {$name eq ""} {
        lappend changes "no room for an hclk tune buffer"
        break
      }
      estimated
      if {abs([hclk_gap]) >= abs($gap)} {
        unbuffer $name
        estimated
        break
      }
      lappend changes [format "add %s, hclk registers %.3f ns early" $name $gap]
    } elseif {$gap < -$HCLK_MATCH_TOLERANCE && [string match *hclk_* [$first getName]]} {
      set name [$first getName]
      unbuffer $name
      estimated
      if {abs([hclk_gap]) >= abs($gap)} {
        add_hclk_tune
        estimated
        break
      }
      lappend changes [format "remove %s, hclk registers %.3f ns late" $name [expr {-$gap}]]
    } else {
      break
    }
  }
  # each SRAM's lead over the core registers' mean within the tolerance above the aim and over its floor
  set macros [lmap inst [$block getInsts] {expr {$CLOCK_TUNE && [[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
  foreach macro $macros {
    set inst [$block findInst $macro]
    for {set step 0} {$step < 10} {incr step} {
      set lead [lead_of $macro]
      set chain [sram_tune_chain $inst]
      if {$lead > $SRAM_CLOCK_LEAD + $SRAM_CLOCK_LEAD_TOLERANCE} {
        set clock_net [[$inst findITerm A_CLK] getNet]
        set driver [[$clock_net getFirstOutput] getInst]
        set name [new_name clock_eco_sram_tune]
        set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? [pin_of $iterm] : [continue]}}]
        set buffer [insert_buffer -buffer_cell $CLOCK_TUNE_BUFFER -load_pins $loads -buffer_name $name \
          -net_name ${name}_net -location [location_of $driver]]
        set name [get_full_name $buffer]
        [[[$block findInst $name] findITerm X] getNet] setSigType CLOCK
        if {[place_change [list $name]] eq ""} {
          unbuffer $name
          lappend changes "no room for a tune buffer of $macro"
          break
        }
        set_dont_touch [list $buffer]
        estimated
        set after [lead_of $macro]
        if {$after < [lead_floor $macro]} {
          unbuffer $name
          estimated
          break
        }
        lappend changes [format "add %s for %s, lead %.3f ns" $name $macro $lead]
      } elseif {$lead < [lead_floor $macro] && $chain ne ""} {
        set tune [lindex $chain end]
        lappend changes [format "remove %s of %s, lead %.3f ns" [$tune getName] $macro $lead]
        unbuffer [$tune getName]
        estimated
      } elseif {$lead < [lead_floor $macro] && ![info exists retapped($macro)]} {
        set retapped($macro) 1
        set moved [earlier_tap $inst [expr {[lead_floor $macro] - $lead}]]
        if {$moved eq ""} {
          lappend changes [format "%s lead %.3f ns under %.3f ns, and no earlier tap" $macro $lead [lead_floor $macro]]
          break
        }
        lappend changes [format "earlier tap for %s, lead %.3f ns: %s" $macro $lead $moved]
        estimated
      } else {
        break
      }
    }
  }
  return $changes
}

# cells, their masters and places, and each net's pins
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] \
      {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
  }
  return $state
}

# Every new and resized cell legal: those that a change placed stay where they are, and any that none placed (the
# clock tuning's buffers) find room as a change's do, or the stage fails.
proc legalize {before} {
  global block
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isFiller] && (![dict exists $before inst $name]
        || [lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName])} {
      lappend changed $name
    }
  }
  if {$changed eq ""} {
    return {}
  }
  set placed [place_change $changed]
  if {$placed eq ""} {
    eco_fail "no room for the new and resized cells of this round"
  }
  foreach entry $placed {
    puts [format "clock eco: %s placed, %.2f um from its given place" {*}$entry]
  }
  return $placed
}

# nets on the pins of every cell that was added, resized or moved, and nets whose pins changed
proc touched_nets {before} {
  global block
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
  # nets whose wires a trial change took away and that came back as they were
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set touched [$net getName] 1
    }
  }
  return [dict keys $touched]
}

# fill and decap cells, which the fill step places anew, are no change
proc is_spacer {master} {
  return [expr {[[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER"}]
}

proc count_changes {before} {
  set after [layout_state]
  set added 0
  set resized 0
  set moved 0
  dict for {name place} [dict get $after inst] {
    if {[is_spacer [lindex $place 0]]} {
      continue
    }
    if {![dict exists $before inst $name]} {
      incr added
      continue
    }
    set old [dict get $before inst $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      incr resized
    } elseif {$old ne $place} {
      incr moved
    }
  }
  set removed 0
  dict for {name place} [dict get $before inst] {
    if {![is_spacer [lindex $place 0]] && ![dict exists $after inst $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}

# start: the routed layout on the flow's extraction
set start [layout_state]
extract ${stage}_input
report_stage ${stage}_input
set over [measure ${stage}_input]
puts "clock eco: [llength $over] clock nets over [format %.0f [expr {$CLOCK_SLEW_AIM * 1000}]] ps at the start"
foreach entry $over {
  lassign $entry name slew pin
  set driver [$block findNet $name]
  set driver [$driver getFirstOutput]
  set cell [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
  puts [format "clock eco: over %s %.1f ps at %s, driven by %s" $name [expr {$slew * 1000}] $pin $cell]
}

remove_fillers
set round 0
set log {}
set start_core_mean [register_mean core_clk]
set start_leads [dict get $measured lead]
report_leads start
puts [format "clock eco: core_clk register mean %.3f ns at the start" $start_core_mean]
while {[llength $over] > 0 || (($CLOCK_TUNE || $CLOCK_TUNE_HCLK) && [tune_needed]) || [core_mean_off]} {
  incr round
  if {$round > $CLOCK_ECO_ROUNDS} {
    puts "clock eco: [llength $over] clock nets over the aim, or leads or the hclk match off, after $CLOCK_ECO_ROUNDS rounds"
    set unchanged 1
    break
  }
  set before [layout_state]
  set extracted {}
  foreach entry $over {
    dict set extracted [lindex $entry 0] [lindex $entry 1]
  }
  global_route -start_incremental
  set changes 0
  # the core registers' mean, the leads and the hclk match as extracted, before the repairs
  foreach change [keep_core_mean $start_core_mean] {
    puts "clock eco: round $round, core_clk mean on the extraction: $change"
    lappend log "round $round: core_clk mean on the extraction: $change"
    incr changes
  }
  if {$CLOCK_TUNE || $CLOCK_TUNE_HCLK} {
    foreach change [tune_clocks] {
      puts "clock eco: round $round, clock tuning on the extraction: $change"
      lappend log "round $round: clock tuning on the extraction: $change"
      incr changes
    }
  }
  set extracted_mean [register_mean core_clk]
  estimated
  # the mean on estimates that stands for the start's
  set target_mean [expr {[register_mean core_clk] + $start_core_mean - $extracted_mean}]
  set reference [sink_arrivals]
  # nets nearest the root first, since a change moves everything below it
  set ordered {}
  foreach entry $over {
    set net [$block findNet [lindex $entry 0]]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set arrival [expr {$driver eq "NULL" ? 0.0 : [get_property [pin_of $driver] arrival_max_rise]}]
    lappend ordered [list [lindex $entry 0] $arrival]
  }
  foreach entry [lsort -real -index 1 $ordered] {
    set name [lindex $entry 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set estimate [lindex [net_slew $net] 0]
    # a detour that routing again takes out is not carried over
    set scale [expr {$estimate > 0 ? min($CLOCK_SCALE_MAX, max($CLOCK_SCALE_MIN, [dict get $extracted $name] / $estimate)) : 1.0}]
    set prior [sink_arrivals]
    set change [repair_net $name $scale [dict get $extracted $name]]
    if {$change eq ""} {
      puts "clock eco: round $round, no size or split brings $name under the aim"
      continue
    }
    if {[lindex $change 0] eq "port"} {
      eco_fail "$name is driven by a port, which the ECO cannot change"
    }
    incr changes
    lassign $change verdict driver master what cells placed slew
    lassign [shift_summary $prior [sink_arrivals]] count slow_min slow_max fast_min fast_max moved
    set sram [lsearch -all -inline -glob $moved */A_CLK]
    set line [format "round %d: %s driven by %s (%s): %s, new or resized %s placed %s um away; estimated %.1f ps%s (scale %.2f); %d sinks shift %+.3f to %+.3f ns slow, %+.3f to %+.3f ns fast%s" \
      $round $name $driver $master $what [join $cells { }] [join [lmap p $placed {format %.1f [lindex $p 1]}] /] \
      [expr {$slew * 1000}] [expr {$verdict eq "meets" ? "" : ", the lowest of all candidates"}] $scale $count \
      $slow_min $slow_max $fast_min $fast_max [expr {$sram eq "" ? "" : ", SRAM clock pins [join $sram { }]"}]]
    puts "clock eco: $line"
    lappend log $line
    # delay back at the input of a driver that its change made early
    if {[lindex $what 0] eq "resize" && $count > 0 && ($slow_min + $slow_max) / 2 < -$CLOCK_EARLY_TOLERANCE} {
      set back [delay_back $driver $prior]
      if {$back ne ""} {
        set line [format "round %d: %s gets %s (%s) at its input, its sinks then %+.3f ns slow, %+.3f ns fast" $round \
          $driver [lindex $back 1] [lindex $back 0] [lindex $back 2] [lindex $back 3]]
        puts "clock eco: $line"
        lappend log $line
      }
    }
  }
  foreach change [keep_core_mean $target_mean] {
    puts "clock eco: round $round, core_clk mean on estimates after the repairs: $change"
    lappend log "round $round: core_clk mean on estimates after the repairs: $change"
    incr changes
  }
  if {$CLOCK_TUNE || $CLOCK_TUNE_HCLK} {
    foreach change [tune_clocks] {
      puts "clock eco: round $round, clock tuning on estimates after the repairs: $change"
      lappend log "round $round: clock tuning on estimates after the repairs: $change"
      incr changes
    }
  }
  lassign [shift_summary $reference [sink_arrivals]] count slow_min slow_max fast_min fast_max
  puts [format "clock eco: round %d, %d changes; estimated shift at %d sinks %+.3f to %+.3f ns slow, %+.3f to %+.3f ns fast" \
    $round $changes $count $slow_min $slow_max $fast_min $fast_max]
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unwired
    }
  }
  if {$changes == 0 && [layout_state] eq $before} {
    if {$unwired == 0} {
      global_route -end_incremental
      puts "clock eco: round $round changed nothing, and [llength $over] clock nets are over the aim"
      set unchanged 1
      break
    }
    # only the wires of candidates that were tried and undone to route again: this round is the last
    set last_round 1
  }
  set moves [legalize $before]
  set touched [touched_nets $before]
  lassign [count_changes $start] added removed resized moved
  puts "clock eco: round $round, [llength $touched] nets to route again; against the start $added cells added,\
    $removed removed, $resized resized, $moved moved"
  if {$CLOCK_ECO_TRIAL} {
    puts "clock eco: trial, touched nets: [join $touched { }]"
    puts "clock eco: trial ends before routing"
    exit 0
  }
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64
  set antennas [clear_antennas $reports/${stage}_antenna.rpt $ANTENNA_ROUNDS]
  extract ${stage}_round
  set over [measure ${stage}_round]
  puts "clock eco: round $round routed, [llength $over] clock nets over the aim on the extraction"
  foreach entry $over {
    puts [format "clock eco: still over %s %.1f ps at %s" {*}[lreplace $entry 1 1 [expr {[lindex $entry 1] * 1000}]]]
  }
  report_leads "round $round routed"
  if {[info exists last_round]} {
    puts "clock eco: round $round changed nothing but the wires of candidates tried and undone, and [llength $over] clock nets are over the aim"
    set unchanged 1
    break
  }
}

fill_free_sites $reports/${stage}_decap.txt
global_connect
check_placement -verbose
lassign [count_changes $start] added removed resized moved
puts "clock eco: $added cells added, $removed removed, $resized resized, $moved moved against the start"
puts "clock eco: [count_drc $reports/${stage}_drc_final.rpt] design rule violations, [expr {[info exists antennas] ? $antennas : 0}] antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/${stage}.odb
write_def $results/${stage}.def
write_verilog $results/${stage}.v
extract $stage
report_stage $stage
set final_over [measure $stage]
report_leads final
set channel [open $reports/${stage}_changes.txt w]
puts $channel [join $log "\n"]
close $channel

# the stage fails where a pin of the tree is left over the limit, or a lead or the hclk match out of bounds, as the
# clock check reads them
set left {}
foreach entry [lmap each $final_over {expr {[lindex $each 1] > $CLOCK_SLEW_LIMIT ? $each : [continue]}}] {
  if {[lsearch -exact $CLOCK_ECO_OPEN [lindex $entry 2]] >= 0} {
    puts [format "clock eco: OPEN, %s %.1f ps at %s, over the limit and listed in CLOCK_ECO_OPEN" [lindex $entry 0] \
      [expr {[lindex $entry 1] * 1000}] [lindex $entry 2]]
  } else {
    lappend left $entry
  }
}
if {[llength $left] > 0} {
  eco_fail "[llength $left] clock nets over [format %.0f [expr {$CLOCK_SLEW_LIMIT * 1000}]] ps: [join [lmap entry $left \
    {format "%s %.1f ps at %s" [lindex $entry 0] [expr {[lindex $entry 1] * 1000}] [lindex $entry 2]}] {, }]"
}
if {($CLOCK_TUNE || $CLOCK_TUNE_HCLK) && [tune_needed]} {
  eco_fail "an SRAM clock lead or the hclk match is outside its bounds"
}
if {[core_mean_off]} {
  eco_fail [format "the core_clk register mean is %.3f ns, %.3f ns at the start" [register_mean core_clk] $start_core_mean]
}
foreach entry [lmap each $final_over {expr {[lindex $each 1] <= $CLOCK_SLEW_LIMIT ? $each : [continue]}}] {
  puts [format "clock eco: left over the aim, under the limit: %s %.1f ps at %s" [lindex $entry 0] \
    [expr {[lindex $entry 1] * 1000}] [lindex $entry 2]]
}
