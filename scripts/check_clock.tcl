proc fail {message} {
  puts "clock: FAIL, $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set corner [require CHECK_CORNER]
set report [require CHECK_REPORT]

# design
if {[catch {
  foreach lef [concat [require TECH_LEF] [require SC_LEF] [require ADDITIONAL_LEFS]] {
    read_lef [readable $lef]
  }
  foreach liberty [require CHECK_LIBERTY] {
    read_liberty [readable $liberty]
  }
  read_def [readable [require CHECK_DEF]]
} message]} {
  fail "layout not read: $message"
}

# utilization: every placed cell but fill and decap, macros included, over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match -nocase *decap* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0} {
  fail "the layout has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# timing with propagated clocks and no derates, so that latency is the tree's own delay
set clock_tree_built 1
if {[catch {
  foreach sdc [require CHECK_SDC] {
    read_sdc [readable $sdc]
  }
  unset_timing_derate
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [readable $::env(CHECK_SPEF)]
  } else {
    extract_parasitics -ext_model_file [readable [require RCX_RULES]]
  }
} message]} {
  fail "timing not set up: $message"
}

# latency of each register clock pin, whichever edge reaches it first
set stream [open $report w]
puts $stream "clock\tpin\tlatency_ns"
set summary {}
foreach clock {core_clk hclk} {
  if {[catch {get_clocks $clock} found] || [llength $found] == 0} {
    fail "no clock $clock in the constraints"
  }
  set pins [all_registers -clock $found -clock_pins]
  if {[llength $pins] == 0} {
    fail "no register clock pin on $clock"
  }
  set lowest ""
  set highest ""
  set register_latencies {}
  set macro_latencies {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrivals {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend arrivals $value
      }
    }
    if {$arrivals eq ""} {
      fail "no clock arrival at $name"
    }
    set latency [tcl::mathfunc::min {*}$arrivals]
    puts $stream "$clock\t$name\t[format %.4f $latency]"
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macro_latencies $name $latency
    } else {
      lappend register_latencies $latency
    }
    if {$lowest eq "" || $latency < [lindex $lowest 0]} {
      set lowest [list $latency $name]
    }
    if {$highest eq "" || $latency > [lindex $highest 0]} {
      set highest [list $latency $name]
    }
  }
  # the SRAM clock lead: how far each macro clock pin is ahead of the mean of the register clock pins, against
  # the floors that CHECK_LEAD_MIN gives as pairs of an instance pattern and a lead in ns
  set mean($clock) [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
  set latencies($clock) $register_latencies
  foreach {name latency} $macro_latencies {
    set lead [expr {$mean($clock) - $latency}]
    puts [format "%s (%s): macro clock pin %s at %.3f ns, %.3f ns ahead of the register mean %.3f ns" $clock $corner \
      $name $latency $lead $mean($clock)]
    if {[info exists ::env(CHECK_LEAD_MIN)]} {
      foreach {pattern floor} $::env(CHECK_LEAD_MIN) {
        if {[string match $pattern $name] && $lead < $floor} {
          lappend short_leads [format "%s %.3f ns under %.3f ns" $name $lead $floor]
        }
      }
    }
  }
  puts "$clock ($corner): [llength $pins] clock pins, shortest [format %.3f [lindex $lowest 0]] ns at [lindex $lowest 1],\
    longest [format %.3f [lindex $highest 0]] ns at [lindex $highest 1]"
  lappend summary [format "%s %d pins %.3f to %.3f ns skew %.3f ns" $clock [llength $pins] \
    [lindex $lowest 0] [lindex $highest 0] [expr {[lindex $highest 0] - [lindex $lowest 0]}]]
}
close $stream

puts [format "clock (%s): utilization %.1f%% (macros %.1f%%), %s" $corner $utilization \
  [expr {100.0 * $macro_area / $core_area}] [join $summary ", "]]
puts [format "clock (%s): register means core_clk %.3f ns, hclk %.3f ns, hclk minus core_clk %+.3f ns" $corner \
  $mean(core_clk) $mean(hclk) [expr {$mean(hclk) - $mean(core_clk)}]]

# Slew at every register and macro clock pin, against CHECK_CLOCK_SLEW_MAX in ns where it is given, and the
# worst slew of any pin on a clock net (tree buffers, clock gates, SRAM clock buffers), which is reported only.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
proc worst_slew {pins} {
  set worst {0.0 none}
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value > [lindex $worst 0]} {
        set worst [list $value [get_full_name $pin]]
      }
    }
  }
  return $worst
}
set sinks [all_registers -clock_pins]
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      lappend net_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $sinks] == 0 || [llength $net_pins] == 0} {
  fail "no clock pins to measure the slew at"
}
set sink_worst [worst_slew $sinks]
set net_worst [worst_slew $net_pins]
puts [format "clock (%s, %s): slew at %d clock pins, worst %.1f ps at %s; at %d pins of clock nets, worst %.1f ps at %s" \
  $corner $mode [llength $sinks] [expr {[lindex $sink_worst 0] * 1000}] [lindex $sink_worst 1] [llength $net_pins] \
  [expr {[lindex $net_worst 0] * 1000}] [lindex $net_worst 1]]

# Opt-in with CHECK_CLOCK_TREE_SLEW=1: insertion delay and skew over the register clock pins (macros left out for
# their intended lead), and CHECK_CLOCK_SLEW_MAX at every pin of the nets that each clock reaches from its source
# through buffers, inverters and clock gates, as the timer traces them in this mode.
set tree_check [expr {[info exists ::env(CHECK_CLOCK_TREE_SLEW)] ? $::env(CHECK_CLOCK_TREE_SLEW) : ""}]
if {$tree_check ni {"" 0 1}} {
  fail "CHECK_CLOCK_TREE_SLEW is $tree_check, not 1 or empty"
}
if {$tree_check eq "1"} {
  foreach clock {core_clk hclk} {
    set values [lsort -real $latencies($clock)]
    set lowest [lindex $values 0]
    set highest [lindex $values end]
    puts [format "clock (%s, %s): %s insertion delay min %.3f ns, mean %.3f ns, max %.3f ns, skew %.3f ns at %d register\
      clock pins" $corner $mode $clock $lowest $mean($clock) $highest [expr {$highest - $lowest}] [llength $values]]
  }

  set limit [require CHECK_CLOCK_SLEW_MAX]
  if {![string is double -strict $limit] || $limit <= 0} {
    fail "CHECK_CLOCK_SLEW_MAX is $limit, not a slew in ns"
  }
  set tree_nets {}
  set tree_pins {}
  foreach clock [all_clocks] {
    set nets [sta::find_clk_nets $clock]
    if {[llength $nets] == 0} {
      fail "no clock net reached from the source of [get_name $clock]"
    }
    foreach net $nets {
      dict set tree_nets [$net getName] {}
      foreach iterm [$net getITerms] {
        dict set tree_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {}
      }
    }
  }
  if {[dict size $tree_pins] == 0} {
    fail "no pin on the clock nets"
  }

  set tree_slews {}
  foreach name [dict keys $tree_pins] {
    set slew ""
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property [get_pins $name] $property]
      if {[string is double -strict $value] && abs($value) < 1e6 && ($slew eq "" || $value > $slew)} {
        set slew $value
      }
    }
    if {$slew eq ""} {
      fail "no slew at clock tree pin $name"
    }
    lappend tree_slews [list $slew $name]
  }
  set tree_slews [lsort -real -decreasing -index 0 $tree_slews]
  foreach entry [lrange $tree_slews 0 9] {
    puts [format "clock (%s, %s): tree pin %s %.1f ps" $corner $mode [lindex $entry 1] [expr {[lindex $entry 0] * 1000}]]
  }
  # with CHECK_TREE_LIST (ns), every tree pin over it
  if {[info exists ::env(CHECK_TREE_LIST)] && $::env(CHECK_TREE_LIST) ne ""} {
    foreach entry $tree_slews {
      if {[lindex $entry 0] > $::env(CHECK_TREE_LIST)} {
        puts [format "clock (%s, %s): tree pin over %s %.1f ps" $corner $mode [lindex $entry 1] [expr {[lindex $entry 0] * 1000}]]
      }
    }
  }
  set over {}
  foreach entry $tree_slews {
    if {[lindex $entry 0] <= $limit} {
      break
    }
    lappend over $entry
  }
  if {[llength $over] > 0} {
    set worst {}
    foreach entry [lrange $over 0 4] {
      lappend worst [format "%s %.1f ps" [lindex $entry 1] [expr {[lindex $entry 0] * 1000}]]
    }
    fail [format "tree slew over %.1f ps (%s, %s) at %d of %d pins of %d clock nets, worst %s" [expr {$limit * 1000}] \
      $corner $mode [llength $over] [llength $tree_slews] [dict size $tree_nets] [join $worst {, }]]
  }
  set worst [lindex $tree_slews 0]
  puts [format "clock (%s, %s): tree slew PASS, %d pins of %d clock nets within %.1f ps, worst %.1f ps at %s" $corner \
    $mode [llength $tree_slews] [dict size $tree_nets] [expr {$limit * 1000}] [expr {[lindex $worst 0] * 1000}] \
    [lindex $worst 1]]
}

if {[info exists ::env(CHECK_CLOCK_SLEW_MAX)] && [lindex $sink_worst 0] > $::env(CHECK_CLOCK_SLEW_MAX)} {
  fail [format "clock slew %.1f ps at %s, over %.1f ps" [expr {[lindex $sink_worst 0] * 1000}] \
    [lindex $sink_worst 1] [expr {$::env(CHECK_CLOCK_SLEW_MAX) * 1000}]]
}
if {[info exists short_leads]} {
  fail "SRAM clock lead under its floor: [join $short_leads {, }]"
}
exit 0
