proc fail {message} {
  puts "check_views: FAIL, $message"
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

set part [require CHECK_PART]
set out [open [require CHECK_OUT] w]

proc emit {args} {
  puts $::out [join $args "\t"]
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc names {objects} {
  lmap object $objects {get_full_name $object}
}

# Worst slack of each clock and check from or to one port, with each edge of the port. The path
# ends come from a full search, so that no figure of the timing model itself enters.
proc measure {mode direction ports} {
  foreach port $ports {
    foreach edge {rise fall} {
      set where [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
      set worst {}
      foreach end [find_timing_paths $where [get_ports $port] -path_delay min_max -group_path_count 100000 \
                     -endpoint_path_count 1] {
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
          set key [list none 0 [$end check_role]]
        } else {
          set key [list [sta::get_name $clock] [ns [$clock period]] [$end check_role]]
        }
        set slack [$end slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [get_full_name [$end pin]] [$end is_path_delay]]
        }
      }
      dict for {key value} $worst {
        lassign $key clock period role
        lassign $value slack pin path_delay
        emit timing $mode $port $direction $edge $clock $period $role [ns $slack] $path_delay $pin
      }
    }
  }
}

# port delays of zero against every clock, and no paths between clocks
proc constrain_ports {inputs outputs} {
  set clocks [all_clocks]
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock {*}$add [get_ports $inputs]
    set_output_delay 0 -clock $clock {*}$add [get_ports $outputs]
    set add -add_delay
  }
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        set_false_path -from $from -to $to
      }
    }
  }
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend ports [get_full_name $pin]
      emit clock [sta::get_name $clock] [get_full_name $pin] [ns [$clock period]]
    }
  }
  return $ports
}

# Nominal parasitics of the layout by OpenRCX with the kit's rules, in OpenROAD, which reads the
# layout as DEF. The via resistances are the technology LEF's.
if {$part eq "extract"} {
  if {[catch {
    foreach lef [require CHECK_LEF] {
      read_lef [readable $lef]
    }
    read_def [readable [require CHECK_DEF]]
    extract_parasitics -ext_model_file [readable [require CHECK_RULES]]
    write_spef [require CHECK_SPEF]
  } message]} {
    fail "no extraction: $message"
  }
  close $out
  puts "check_views: $part done"
  exit
}

if {[catch {
  foreach liberty [require CHECK_LIBERTY] {
    read_liberty [readable $liberty]
  }
  read_verilog [readable [require CHECK_NETLIST]]
  link_design [require CHECK_TOP]
} message]} {
  fail "design not read: $message"
}

switch $part {
  sdc {
    # constraints as the timer resolves them, for a comparison in the form that write_sdc gives
    if {[info exists ::env(CHECK_TREE_BUILT)]} {
      set ::clock_tree_built 1
    }
    if {[catch {read_sdc [readable [require CHECK_SDC]]} message]} {
      fail "constraints not read: $message"
    }
    write_sdc -digits 6 [require CHECK_WRITTEN]
    foreach clock [all_clocks] {
      foreach pin [all_registers -clock $clock -clock_pins] {
        emit register_clock_pin [sta::get_name $clock] [get_full_name $pin]
      }
    }
  }

  routed {
    if {[catch {read_spef [readable [require CHECK_SPEF]]} message]} {
      fail "parasitics not read: $message"
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set loaded {}
    set listed 0
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        emit unannotated $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        emit partially_unannotated $count
      } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
        incr listed
        # an input port that drives nothing has no wire to extract
        set pin [get_pins -quiet $driver]
        set net [expr {[llength $pin] ? [get_nets -of_objects $pin] : [get_nets -quiet $driver]}]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} {
          lappend loaded $driver
        }
      }
    }
    emit unannotated_listed $listed
    emit unannotated_loaded [llength $loaded] {*}$loaded

    # The constraints are read without their port delays, driving cells and uncertainty. The port
    # delays are recorded, for the clock that each port is budgeted against.
    namespace eval budgets {}
    foreach command {set_input_delay set_output_delay set_driving_cell set_clock_uncertainty} {
      rename ::$command ::budgets::$command
    }
    proc record {direction arguments} {
      set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
      foreach port [lindex $arguments end] {
        emit budget $direction [get_full_name $port] [get_name [get_clocks $clock]]
        dict set ::budgeted $direction [get_full_name $port] 1
      }
    }
    proc ::set_input_delay {args} { record input $args }
    proc ::set_output_delay {args} { record output $args }
    proc ::set_driving_cell {args} {}
    proc ::set_clock_uncertainty {args} {}
    set budgeted {input {} output {}}
    set status [catch {read_sdc [readable [require CHECK_SDC]]} message]
    foreach command {set_input_delay set_output_delay set_driving_cell set_clock_uncertainty} {
      rename ::$command {}
      rename ::budgets::$command ::$command
    }
    if {$status} {
      fail "constraints not read: $message"
    }

    set clocks [clock_ports]
    set inputs [dict keys [dict get $budgeted input]]
    set outputs [dict keys [dict get $budgeted output]]
    constrain_ports $inputs $outputs
    measure func input $inputs
    measure func output $outputs

    # inputs without a budget: bounded by a path delay, held, or unread
    foreach port [names [all_inputs]] {
      if {$port ni $inputs && $port ni $clocks} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
          -endpoint_path_count 1]
        if {![llength $ends]} {
          emit unclocked $port none
        }
        foreach end $ends {
          emit unclocked $port [$end is_path_delay] [ns [$end slack]] [ns [$end data_arrival_time]] \
            [get_full_name [$end pin]]
        }
      }
    }

    # the scan ports again with the shift mode's case analysis
    foreach {port value} [require CHECK_SHIFT_CASE] {
      set_case_analysis $value [get_ports $port]
    }
    set pattern "^([join [require CHECK_SHIFT_PORTS] |])(\\\[|\$)"
    measure shift input [lsearch -all -inline -regexp $inputs $pattern]
    measure shift output [lsearch -all -inline -regexp $outputs $pattern]
  }

  model {
    foreach {name port period} [require CHECK_CLOCKS] {
      create_clock -name $name -period $period [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    set_load [require CHECK_LOAD] [all_outputs]
    foreach {side factor} [require CHECK_DERATES] {
      set_timing_derate -$side $factor -cell_delay
    }
    set clocks [clock_ports]
    set inputs [lsearch -all -inline -not -regexp [names [all_inputs]] "^([join $clocks |])\$"]
    set outputs [names [all_outputs]]
    constrain_ports $inputs $outputs
    measure func input $inputs
    measure func output $outputs
  }

  default {
    fail "no part $part"
  }
}

close $out
puts "check_views: $part done"
