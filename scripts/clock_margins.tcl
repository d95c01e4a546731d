proc fail {message} {
  puts "margins: FAIL, $message"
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

set corner [require MARGIN_CORNER]
set mode [require MARGIN_MODE]
set out [require MARGIN_OUT]
if {$corner ni {slow fast}} {
  fail "MARGIN_CORNER is $corner, not slow or fast"
}
if {$mode ni {func shift}} {
  fail "MARGIN_MODE is $mode, not func or shift"
}
file delete -force $out

# design
if {[catch {
  foreach lef [concat [require TECH_LEF] [require SC_LEF] [require ADDITIONAL_LEFS]] {
    read_lef [readable $lef]
  }
  foreach liberty [require MARGIN_LIBERTY] {
    read_liberty [readable $liberty]
  }
  read_def [readable [require MARGIN_DEF]]
} message]} {
  fail "layout not read: $message"
}

# The SPEF goes in ahead of the constraints, so that the port delays take their reference pins from the
# extracted tree, and again after them, because a load set after the parasitics is timed wrongly until then.
set clock_tree_built 1
if {[catch {
  set spef [readable [require MARGIN_SPEF]]
  read_spef $spef
  foreach sdc [require MARGIN_SDC] {
    read_sdc [readable $sdc]
  }
  read_spef $spef
} message]} {
  fail "timing not set up: $message"
}
foreach clock {core_clk hclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock in the constraints"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is ideal, so its arrivals would read as zero"
  }
}
set period [get_property [get_clocks core_clk] period]
puts [format "margins (%s, %s): core_clk period %.3f ns" $corner $mode $period]

set figures {}
proc record {figure value object} {
  if {![string is double -strict $value] || abs($value) >= 1e6} {
    fail "$figure has no value ($value) at $object"
  }
  lappend ::figures [list $figure $value $object]
}

proc worst {figure paths} {
  set lowest ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($lowest eq "" || $slack < [lindex $lowest 0])} {
      set lowest [list $slack "[get_full_name [get_property $path endpoint]] from\
        [get_full_name [get_property $path startpoint]]"]
    }
  }
  if {$lowest eq ""} {
    return 0
  }
  record $figure {*}$lowest
  return 1
}

# slack with the constraints' derates
foreach {check delay} {setup max hold min} {
  if {![worst $check/worst [find_timing_paths -path_delay $delay -sort_by_slack]]} {
    fail "no $check path"
  }
  foreach clock {core_clk hclk} {
    if {![worst $check/$clock [find_timing_paths -to [get_clocks $clock] -path_delay $delay]]} {
      fail "no $check path captured by $clock"
    }
  }
}

# macro reads and macro inputs, by instance
set macros {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
    dict set macro_names [$inst getName] {}
  }
}
if {[llength $macros] == 0} {
  fail "no macro in the layout"
}
foreach macro $macros {
  set name [get_full_name $macro]
  if {![worst macro_read_setup/$name [find_timing_paths -from $macro -path_delay max]]} {
    fail "no read path from $name"
  }
  if {![worst macro_input_setup/$name [find_timing_paths -to $macro -path_delay max]]} {
    fail "no setup path into $name"
  }
  if {![worst macro_input_hold/$name [find_timing_paths -to $macro -path_delay min]]} {
    fail "no hold path into $name"
  }
}

# macro input hold by master and pin class (the pin name without its bus index)
set classes {}
foreach macro $macros {
  set master [get_name [$macro liberty_cell]]
  foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
    if {[sta::is_clock $pin]} {
      continue
    }
    regsub {\[[0-9]+\]$} [get_name [$pin port]] {} class
    dict lappend classes $master/$class $pin
  }
}
set untimed {}
dict for {key pins} $classes {
  if {![worst macro_pin_hold/$key [find_timing_paths -to $pins -path_delay min]]} {
    lappend untimed $key
  }
}
if {[llength $untimed] == [dict size $classes]} {
  fail "no hold path into any macro pin class"
}
if {[llength $untimed] > 0} {
  puts "margins ($corner, $mode): no timed hold path into [join $untimed {, }]"
}

# Port registers: the registers at which the timing paths of the ports start or end, clock gates and macros
# left out as sign-off does for its register mean. A port without a clock (core_rst_n, bounded by
# set_max_delay) has no budget from the mean, and in shift mode it reaches nearly every core register.
proc clocked {path side} {
  return [expr {![catch {get_name [get_property $path ${side}_clock]}]}]
}

set registers {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  if {![dict exists $macro_names $instance]} {
    dict set registers $instance {}
  }
}
# find_timing_paths frees the paths of the previous call, so each set is read before the next is found
set port_registers {}
foreach delay {max min} {
  foreach side {endpoint startpoint} {
    if {$side eq "endpoint"} {
      set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1]
      set port_side startpoint
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 100 -unique_paths_to_endpoint]
      set port_side endpoint
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {[$pin is_top_level_port] || ![clocked $path $port_side]} {
        continue
      }
      set instance [get_full_name [$pin instance]]
      if {[dict exists $registers $instance]} {
        dict set port_registers $instance {}
      }
    }
  }
}
if {[dict size $port_registers] == 0} {
  fail "no register on a port path"
}

# Clock arrivals without derates, so that latency is the tree's own delay. A register's latency is the
# arrival of its active edge (the fall for the lockup latches) less that edge's time at the clock source.
unset_timing_derate

set active_edges {}
proc latency {pin clock} {
  set cell [$pin instance]
  set master [get_name [$cell liberty_cell]]
  set port [get_name [$pin port]]
  if {![dict exists $::active_edges $master/$port]} {
    set edge rise
    foreach arc_set [[$cell liberty_cell] timing_arc_sets] {
      if {[get_name [$arc_set from]] eq $port && [$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set ::active_edges $master/$port $edge
  }
  set edge [dict get $::active_edges $master/$port]
  set source [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) >= 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set value [expr {($early + $late) / 2 - $source}]
  if {$value < 0 || $value >= [get_property $clock period] / 2} {
    fail [format "clock arrival %.3f ns at %s is outside the first half period" $value [get_full_name $pin]]
  }
  return $value
}

set leads 0
foreach name {core_clk hclk} {
  set clock [get_clocks $name]
  set arrivals {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $macro_names [get_full_name [$pin instance]]]} {
      lappend macro_pins $pin
    } else {
      lappend arrivals [list [latency $pin $clock] [get_full_name $pin] [get_full_name [$pin instance]]]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "no register clock pin on $name"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set values [lmap entry $arrivals {lindex $entry 0}]
  set mean($name) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set lowest [lindex $arrivals 0]
  set highest [lindex $arrivals end]
  record latency_min/$name {*}[lrange $lowest 0 1]
  record latency_mean/$name $mean($name) "[llength $values] register clock pins"
  record latency_max/$name {*}[lrange $highest 0 1]
  record skew/$name [expr {[lindex $highest 0] - [lindex $lowest 0]}] "[lindex $lowest 1] to [lindex $highest 1]"

  # SRAM clock lead over the core_clk registers
  foreach pin $macro_pins {
    if {$name ne "core_clk"} {
      fail "macro clock pin [get_full_name $pin] on $name"
    }
    set arrival [latency $pin $clock]
    record sram_lead/[get_full_name $pin] [expr {$mean($name) - $arrival}] [format "arrival %.4f ns" $arrival]
    incr leads
  }

  # Sign-off's bound for registers on port paths, in a block with macros: the larger of 3% of the clock's
  # period and 0.5 ns from the clock's register mean.
  set bound [expr {max(0.03 * [get_property $clock period], 0.5)}]
  set farthest ""
  set port_values {}
  foreach entry $arrivals {
    lassign $entry value pin instance
    if {![dict exists $port_registers $instance]} {
      continue
    }
    lappend port_values $value
    set offset [expr {abs($value - $mean($name))}]
    if {$farthest eq "" || $offset > [lindex $farthest 0]} {
      set farthest [list $offset $pin]
    }
  }
  if {[llength $port_values] == 0} {
    fail "no port register on $name"
  }
  set spread [expr {[tcl::mathfunc::max {*}$port_values] - [tcl::mathfunc::min {*}$port_values]}]
  record port_register_spread/$name $spread "[llength $port_values] port registers"
  record port_register_offset/$name {*}$farthest
  record port_register_margin/$name [expr {$bound - [lindex $farthest 0]}] [format "bound %.3f ns" $bound]
}
record hclk_minus_core_clk [expr {$mean(hclk) - $mean(core_clk)}] "register means"
if {$leads != [llength $macros]} {
  fail "$leads macro clock pins on core_clk for [llength $macros] macros"
}

# table
if {[catch {
  set stream [open $out w]
  puts $stream "figure\tcorner\tmode\tvalue_ns\tobject"
  foreach entry $figures {
    lassign $entry figure value object
    puts $stream [format "%s\t%s\t%s\t%.4f\t%s" $figure $corner $mode $value $object]
  }
  puts $stream "# complete, [llength $figures] figures"
  close $stream
} message]} {
  fail "cannot write $out: $message"
}
foreach entry $figures {
  lassign $entry figure value object
  if {![string match macro_pin_hold/* $figure]} {
    puts [format "margins (%s, %s): %-48s %+8.3f  %s" $corner $mode $figure $value $object]
  }
}
puts "margins ($corner, $mode): [llength $figures] figures in $out"
exit 0
