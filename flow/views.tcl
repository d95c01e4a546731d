set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)/$::env(DESIGN_NAME)
set ::clock_tree_built 1

# The kit's extraction rules are nominal. Each corner takes sign-off's 12% more or less capacitance,
# through the capacitance unit of its file, and nominal resistance, so that the models time the
# parasitics that the block is signed off with.
set CAPACITANCE_SCALE {slow 1.12 fast 0.88}

# The timing models leave out the inputs that have no clock outside the block. core_rst_n is bounded
# inside the block and its release is not timed against either clock, as the interface gives it.
set UNCLOCKED_INPUTS {core_rst_n}

# a copy of a file with one line replaced
proc replace_line {source target old new} {
  set in [open $source]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {$line eq $old} {
      set line $new
      incr found
    }
    puts $out $line
  }
  close $in
  close $out
  if {$found != 1} {
    error "$source has '$old' $found times"
  }
}

# voltage and temperature of each library, from the kit's file names
proc corner_text {libraries} {
  set groups {}
  foreach lib $libraries {
    if {![regexp {^(.*)_(slow|fast|typ)_(\d+)p(\d+)V_(m?)(\d+)C\.lib$} [file tail $lib] -> name -> volts fraction minus degrees]} {
      error "no voltage and temperature in the name of $lib"
    }
    set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
    dict lappend groups "$volts.$fraction V and $temperature C" $name
  }
  set parts {}
  dict for {condition names} $groups {
    lappend parts "[join $names {, }] at $condition"
  }
  return [join $parts {; }]
}

# the brace that closes the Liberty group starting at an index
proc group_end {text start} {
  set depth 0
  set at [string first "\{" $text $start]
  while {[regexp -indices -start $at {[{}]} $text brace]} {
    set at [lindex $brace 0]
    if {[string index $text $at] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $at
    }
    incr at
  }
  error "unclosed group at $start"
}

# Parasitics come from OpenRCX with the kit's rules, on the DEF, because the router's own extraction
# differs from sign-off's net by net. The via resistances are the technology LEF's.
if {$corner eq "parasitics"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(RESULTS_DIR)/5_final.def
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views.nominal.spef
  dict for {name scale} $CAPACITANCE_SCALE {
    replace_line $views.nominal.spef ${views}_$name.spef {*C_UNIT 1 PF} "*C_UNIT $scale PF"
  }
  file delete $views.nominal.spef
  exit
}

if {$corner eq "all"} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(RESULTS_DIR)/5_final.odb

  write_abstract_lef -bloat_occupied_layers $views.lef
  write_verilog -remove_cells $FILL_CELLS $views.v

  # parasitics of each corner
  foreach name [dict keys $CAPACITANCE_SCALE] {
    read_spef -corner $name ${views}_$name.spef
  }

  # Constraints that stand alone. The port budgets count from the register clock pin nearest the mean
  # clock arrival at both corners, which the functional constraints find by a helper of sign-off's.
  # Here that pin is written out by name, and the clocks are propagated without condition.
  read_sdc $::env(SDC_FILE)
  set substitutions {}
  set source [open $::env(SDC_FILE)]
  set text [read $source]
  close $source
  foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words [set ::$variable]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
      error "$variable is '$words', not a clock and its reference pin"
    }
    set pin [get_full_name [lindex $words 3]]
    puts "views: budgets of $clock count from $pin"
    lappend substitutions "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin}\]"
  }
  set text [string map $substitutions $text]
  # the period that the constraints take from CORE_PERIOD is written out as a number
  set text [regsub {# The core clock's period[^\n]*\n(#[^\n]*\n)*if \{\[info exists ::env\(CORE_PERIOD\)\]\} \{\n[^\n]*\n\} else \{\n[^\n]*\n\}\n} $text ""]
  set text [string map [list {$core_period} $::core_period] $text]
  set text [regsub -all -line {^\s*source\s+\S+/sdc\.tcl\s*$} $text ""]
  set text [regsub -all -line {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $text ""]
  set propagated {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}}
  set text [string map [list $propagated {set_propagated_clock [all_clocks]}] $text]
  foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built core_period CORE_PERIOD} {
    if {[regexp -line "^\[^#\]*\\m$word\\M" $text]} {
      error "the constraints still need $word"
    }
  }
  set sdc [open $views.sdc w]
  puts $sdc "# generated by flow/views.tcl from $::env(SDC_FILE) on the final layout"
  puts -nonewline $sdc [regsub -all {\n{3,}} $text "\n\n"]
  close $sdc
  exit
}

# one corner's timing model
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_final.odb
read_spef ${views}_$corner.spef

# without driving cells, which a timing model would count into every arc
set source [open $views.sdc]
set lines [split [read $source] "\n"]
close $source
set model_sdc [file tempfile model_sdc_path .sdc]
puts $model_sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $model_sdc
read_sdc $model_sdc_path
file delete $model_sdc_path
foreach port $UNCLOCKED_INPUTS {
  set_false_path -from [get_ports $port]
}

# inputs whose every check is a recovery or removal check, and those that reach no check
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set asynchronous {}
set unchecked {}
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $UNCLOCKED_INPUTS || $port in $clock_ports} {
    continue
  }
  set roles [lsort -unique [lmap end [find_timing_paths -from [get_ports $port] -path_delay min_max \
    -group_path_count 100000 -endpoint_path_count 1] {$end check_role}]]
  set data [lsearch -all -inline -not -regexp $roles {^(recovery|removal)$}]
  if {$roles eq {}} {
    lappend unchecked $port
  } elseif {$data eq {}} {
    lappend asynchronous $port
  } elseif {[llength $data] != [llength $roles]} {
    error "$port reaches data and asynchronous pins, which one model arc can't keep apart ($roles)"
  }
}

set model [file tempfile model_path .lib]
close $model
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model_path
set channel [open $model_path]
set text [read $channel]
close $channel
file delete $model_path

# The model writer folds recovery and removal into setup and hold, so the asynchronous inputs get
# their own check types back.
foreach port $asynchronous {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "the model has no pin $port"
  }
  set end [group_end $text $start]
  set body [string map {
    "timing_type : setup_rising;" "timing_type : recovery_rising;"
    "timing_type : hold_rising;" "timing_type : removal_rising;"
    "timing_type : setup_falling;" "timing_type : recovery_falling;"
    "timing_type : hold_falling;" "timing_type : removal_falling;"
  } [string range $text $start $end]]
  if {![string match "*timing_type : re*" $body]} {
    error "the model gives $port no setup or hold arc"
  }
  set text [string replace $text $start $end $body]
}

set notes [list \
  "$corner corner: [corner_text $::env([string toupper $corner]_LIB_FILES)]" \
  "Functional mode, from the final layout with its parasitics at this corner. Arcs count from the" \
  "block's own clock pins, and inputs are taken as driven with no driving cell. Setup, hold, recovery" \
  "and removal values hold the block's on-chip variation of 5%. Clock-to-output arcs leave it out," \
  "so that the chip's own derate of cell delays applies to them." \
  "Recovery and removal against their clock: [join $asynchronous {, }]." \
  "No arcs, because the inputs have no clock outside the block: [join $UNCLOCKED_INPUTS {, }]." \
  "No arcs, because the inputs reach no register or are held constant: [join $unchecked {, }]."]
set header "/*\n[join [lmap note $notes {string cat "  " $note}] "\n"]\n*/\n"
set at [string first "library (" $text]
if {$at < 0} {
  error "the model has no library group"
}
set lib [open ${views}_$corner.lib w]
puts -nonewline $lib [string range $text 0 $at-1]$header[string range $text $at end]
close $lib
