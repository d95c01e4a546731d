proc fail {message} {
  puts "power: FAIL, $message"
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

set out [require POWER_DIR]
file mkdir $out

# design
if {[catch {
  foreach lef [concat [require TECH_LEF] [require SC_LEF] [require ADDITIONAL_LEFS]] {
    read_lef [readable $lef]
  }
  foreach liberty [require POWER_LIBERTY] {
    read_liberty [readable $liberty]
  }
  read_def [readable [require POWER_DEF]]
} message]} {
  fail "layout not read: $message"
}

# parasitics, constraints and activity
if {[catch {
  extract_parasitics -ext_model_file [readable [require RCX_RULES]]
  write_spef $out/parasitics.spef
  read_spef $out/parasitics.spef

  # the tree is built, so the constraints propagate the clocks
  set clock_tree_built 1
  read_sdc [readable [require POWER_SDC]]
  read_saif -scope [require POWER_SCOPE] [readable [require POWER_SAIF]]
} message]} {
  fail "power not set up: $message"
}
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

# A pin without activity from the run would get one that the timer guesses, so any such pin fails the run.
set stream [open $out/annotation.txt]
set annotation [read $stream]
close $stream
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated > 0} {
  fail "pins without activity from the run, see $out/unannotated.txt"
}
report_power -digits 4 > $out/power.txt

# clock network
# Each clock is walked from its port through buffers, inverters and clock gates. Every other cell on a
# clock net is a sink of the cell that drives the net. The tree of a cell is its clock, or the nearest
# clock gate above it.
set scene [sta::cmd_scene]
set clock_cells {}
set sinks {}
set stream [open $out/clock_nets.tsv w]
puts $stream "net\tdriver\tlevel\ttree\tloads\tsinks\ttoggles_per_ns\tpin_cap_ff\twire_cap_ff"
foreach clock [all_clocks] {
  set front {}
  foreach port [get_property $clock sources] {
    lappend front [list [get_nets [get_full_name $port]] [get_full_name $port] 0 [get_name $clock]]
  }
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net driver level tree
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set sink_count 0
      foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set cell_tree [expr {[get_property $cell is_clock_gate] ? $name : $tree}]
          dict set clock_cells $name [list [expr {$level + 1}] $tree]
          set output [get_pins -of_objects $cell -filter "direction==output"]
          lappend next [list [get_nets -of_objects $output] $name [expr {$level + 1}] $cell_tree]
        } else {
          dict set sinks $name [list $driver $tree]
          incr sink_count
        }
      }
      set toggles [expr {[llength $loads] ? 1e-9 * [lindex [get_property [lindex $loads 0] activity] 0] : 0}]
      puts $stream [format "%s\t%s\t%d\t%s\t%d\t%d\t%.6f\t%.3f\t%.3f" [get_full_name $net] $driver $level $tree \
        [llength $loads] $sink_count $toggles [expr {1e15 * [$net pin_capacitance $scene max]}] \
        [expr {1e15 * [$net wire_capacitance $scene max]}]]
    }
    set front $next
  }
}
close $stream

# power of each cell
proc is_macro {cell} {
  return [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

set registers {}
foreach cell [all_registers -cells] {
  if {![is_macro $cell]} {
    dict set registers [get_full_name $cell] $cell
  }
}
set cells [get_cells -filter "ref_name !~ sg13g2_fill_* && ref_name !~ sg13g2_decap_*" *]
set rows {}
set load_names {}
foreach cell $cells {
  set name [get_full_name $cell]
  set level ""
  set leaf ""
  set tree ""
  if {[is_macro $cell]} {
    set kind macro
  } elseif {[dict exists $clock_cells $name]} {
    set kind [expr {[get_property $cell is_clock_gate] ? "clock_gate" : "clock_buffer"}]
    lassign [dict get $clock_cells $name] level tree
  } elseif {[dict exists $registers $name]} {
    set kind register
  } else {
    set kind logic
  }
  if {[dict exists $sinks $name]} {
    lassign [dict get $sinks $name] leaf tree
  }
  set loads {}
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"] {
      lappend loads [get_full_name [get_cells -of_objects $pin]]
    }
  }
  dict set rows $name [list [get_property $cell ref_name] $kind $level $leaf $tree \
    {*}[lrange [sta::instance_power $cell $scene] 0 2]]
  dict set load_names $name [join $loads " "]
}

# Registers again with every pin but the clock held still at its duty, which leaves the internal power
# that the clock pin draws. All duties are read before any is set, because each setting starts the
# propagation of activity anew.
set still {}
set output_density {}
dict for {name cell} $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_register_clock]} {
      lassign [get_property $pin activity] density duty
      lappend still $pin $duty
      if {[get_property $pin direction] eq "output"} {
        dict lappend output_density $name $density
      }
    }
  }
}
foreach {pin duty} $still {
  set_power_activity -pins $pin -density 0 -duty $duty
}

set stream [open $out/instances.tsv w]
puts $stream "instance\tcell\tkind\tlevel\tleaf\ttree\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\toutput_toggles_per_ns\tloads"
set total 0.0
dict for {name row} $rows {
  set clock_pin ""
  set toggles ""
  if {[dict exists $registers $name]} {
    set clock_pin [lindex [sta::instance_power [dict get $registers $name] $scene] 0]
    set toggles [format %.6f [expr {1e-9 * [tcl::mathop::+ {*}[dict get $output_density $name]]}]]
  }
  puts $stream [join [list $name {*}$row $clock_pin $toggles [dict get $load_names $name]] "\t"]
  set total [expr {$total + [tcl::mathop::+ {*}[lrange $row 5 7]]}]
}
close $stream
puts [format "power: %.2f mW in %d cells, %d of them in the clock tree, %d registers" [expr {1e3 * $total}] \
  [llength $cells] [dict size $clock_cells] [dict size $registers]]
exit 0
