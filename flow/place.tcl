# placement
set PLACE_DENSITY 0.62
set UTILIZATION_MAX 65
set SLEW_MARGIN 20
# Cell padding in sites, as pairs of an instance pattern and a padding on each side, for global and detailed
# placement (none in the 115 MHz releases)
set PLACE_PADDING {}
# 1: a global route right after the first global placement, whose overflow and congestion map judge the floorplan
# before any detailed routing (reports/2_place_congestion.*); its routes are dropped
set PLACE_GLOBAL_ROUTE 0

set input_db $::env(RESULTS_DIR)/1_floorplan.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

foreach {pattern sites} $PLACE_PADDING {
  set padded [get_cells -hierarchical $pattern]
  if {$padded eq {}} {
    error "no cells match the padding pattern $pattern"
  }
  set_placement_padding -instances $padded -left $sites -right $sites
  puts "place: [llength $padded] cells matching $pattern padded by $sites sites on each side"
}

# first placement, timing driven against the tree still to come
global_placement -timing_driven -virtual_cts -density $PLACE_DENSITY
if {$PLACE_GLOBAL_ROUTE} {
  source $flow_dir/route_study.tcl
  route_study 2_place
}

# chains by location, then settle their nets
scan_stitch_chains
global_connect
global_placement -incremental -density $PLACE_DENSITY

# SRAM capture registers at their pins
# The placer can pull a capture register over to the far side of its macro, where the read data then
# runs around the macro and overloads the macro's output pin. Each one goes just past the 10 um keep-out
# of the pin edge, beside its pin, and legalization follows.
set CAPTURE_OFFSET 11.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set bounds [$macro getBBox]
  foreach output [$macro getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found x y
    foreach sink [[$output getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set register [$sink getInst]
      set height [[$register getMaster] getHeight]
      if {$y - [$bounds yMin] < [$bounds yMax] - $y} {
        set register_y [expr {[$bounds yMin] - round($CAPTURE_OFFSET * $dbu) - $height}]
      } else {
        set register_y [expr {[$bounds yMax] + round($CAPTURE_OFFSET * $dbu)}]
      }
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $register_y
    }
  }
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $SLEW_MARGIN
repair_tie_fanout -separation 2

detailed_placement
improve_placement
check_placement -verbose
global_connect

# every endpoint timed
# An endpoint that the check lists is still timed where a set_max_delay path reaches it, as at the
# reset synchronizers fed straight from a port.
check_setup -unconstrained_endpoints -verbose > $reports/2_place_check_setup.rpt
set channel [open $reports/2_place_check_setup.rpt]
set listed [regexp -all -inline -line {^\s+(\S+)$} [read $channel]]
close $channel
set unconstrained {}
foreach {line name} $listed {
  set endpoint [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {$unconstrained ne {}} {
  error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# every supply pin joined
set unjoined {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend unjoined [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$unjoined ne {}} {
  error "[llength $unjoined] supply pins not on a supply net of their kind: [lrange $unjoined 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 2_place
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
