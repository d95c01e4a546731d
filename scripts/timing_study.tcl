# Endpoint slack of a routed layout by path class, for one corner and one mode in one session.
# Environment: STUDY_LIBERTY (Liberty files of the corner), STUDY_DEF (the layout, read with TECH_LEF, SC_LEF
# and ADDITIONAL_LEFS), STUDY_SPEF (its parasitics at that corner), STUDY_SDC (the mode's constraints, which
# read CORE_PERIOD when it is set), STUDY_MODE (func or shift), STUDY_CORNER (a label) and STUDY_OUT (a folder). It writes every endpoint's worst
# setup and hold slack to STUDY_OUT/endpoints_MODE_CORNER.tsv and prints one line for each class and check:
#   study: MODE CORNER CHECK CLASS endpoints N failing N worst SLACK tns TNS
# The run fails on a missing input or when a check finds no path at all.

proc fail {message} {
  puts "study: FAIL, $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set mode [require STUDY_MODE]
set corner [require STUDY_CORNER]
set out [require STUDY_OUT]
file mkdir $out

if {[catch {
  foreach liberty [require STUDY_LIBERTY] {
    read_liberty $liberty
  }
  foreach lef [concat [require TECH_LEF] [require SC_LEF] [require ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_def [require STUDY_DEF]
  read_spef [require STUDY_SPEF]
  set ::clock_tree_built 1
  read_sdc [require STUDY_SDC]
} message]} {
  fail "inputs not read: $message"
}
puts "study: core_clk period [get_property [get_clocks core_clk] period] ns, mode $mode, corner $corner"

# the instance that owns a pin, and whether it is a macro
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# The classes of the speed grade's study, first match wins:
#   shift            every path of scan shift mode
#   asynchronous     recovery and removal at the registers' resets
#   crossings        launch and capture clocks differ (bounded by set_max_delay)
#   port paths       from an input port or to an output port
#   key bank reads   from a key bank macro's clock pin
#   other macro reads  from the ciphertext or error buffer macros
#   into macros      ending on a macro input (address, data, mask, enables)
#   Horner loop      from and to a register of the evaluation array
#   key equation     from or to a register of the key-equation unit (its broadcasts included)
#   UNIT registers   the other register-to-register paths, by the capture register's top-level unit
proc classify {end mode} {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  # an unclocked start (core_rst_n) has no clock object
  if {[catch {get_name [get_property $end startpoint_clock]} start_clock]} {
    set start_clock ""
  }
  if {[catch {get_name [get_property $end endpoint_clock]} end_clock]} {
    set end_clock ""
  }
  if {$mode eq "shift"} {
    return shift
  }
  if {[string match */RESET_B [get_full_name $end_pin]]} {
    return asynchronous
  }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossings
  }
  if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
    return "port paths"
  }
  set from [owner $start_pin]
  set to [owner $end_pin]
  if {[is_macro $start_pin]} {
    if {[string match u_key_bank* $from]} {
      return "key bank reads"
    }
    return "other macro reads"
  }
  if {[is_macro $end_pin]} {
    return "into macros"
  }
  if {[string match u_eval.* $from] && [string match u_eval.* $to]} {
    return "Horner loop"
  }
  if {[string match u_keyeq.* $from] || [string match u_keyeq.* $to]} {
    return "key equation"
  }
  set unit [lindex [split $to .] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  return "$unit registers"
}

set table [open $out/endpoints_${mode}_$corner.tsv w]
puts $table "check\tclass\tslack_ns\tstartpoint\tendpoint"
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no $check paths"
  }
  array unset count
  array unset failing
  array unset worst
  array unset total
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    set class [classify $end $mode]
    puts $table [format "%s\t%s\t%.4f\t%s\t%s" $check $class $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    if {![info exists count($class)]} {
      set count($class) 0
      set failing($class) 0
      set worst($class) $slack
      set total($class) 0.0
    }
    incr count($class)
    if {$slack < 0} {
      incr failing($class)
      set total($class) [expr {$total($class) + $slack}]
    }
    if {$slack < $worst($class)} {
      set worst($class) $slack
    }
  }
  foreach class [lsort [array names count]] {
    puts [format "study: %s %s %s %-22s endpoints %6d failing %5d worst %+.3f tns %.3f" $mode $corner $check \
      "\"$class\"" $count($class) $failing($class) $worst($class) $total($class)]
  }
}
close $table
