# west streams and core clock along the band, east stream beside the error buffers
set_io_pin_constraint -region left:$band_yMin-$band_yMax -pin_names [get_ports $WEST_PINS]
set_io_pin_constraint -region right:$band_yMin-$band_yMax -pin_names [get_ports $EAST_PINS]

# register interface in the north-east corner, scan and BIST in the south-east, clear of the bank rows
set corner_xMin [expr {$row_east + [lindex $MACRO_PLACE_HALO 0]}]
set corner_xMax [expr {$die_xMax - $PIN_CORNER_AVOIDANCE}]
set_io_pin_constraint -region top:$corner_xMin-$corner_xMax -pin_names [get_ports $NORTH_PINS]
set_io_pin_constraint -region bottom:$corner_xMin-$corner_xMax -pin_names [get_ports $SOUTH_PINS]

# A speed grade keeps the pins of release 1.2, whatever its netlist, so each signal pin's shape is copied from
# the floorplan DEF that PIN_PLACEMENT_DEF names. The pin placer would follow the new netlist.
if {[info exists ::env(PIN_PLACEMENT_DEF)] && $::env(PIN_PLACEMENT_DEF) ne ""} {
  set channel [open $::env(PIN_PLACEMENT_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text found def_units] || $def_units != $dbu} {
    error "$::env(PIN_PLACEMENT_DEF) is not in $dbu units per um"
  }
  set pin_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set tech [[ord::get_db] getTech]
  set copied 0
  foreach {entry name layer x1 y1 x2 y2 x y} [regexp -all -inline $pattern $pin_section] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(PIN_PLACEMENT_DEF) is not a port of this netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
      [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set signal_ports [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]]
  if {$copied != $signal_ports} {
    error "$copied pin shapes copied from $::env(PIN_PLACEMENT_DEF) for $signal_ports signal ports"
  }
  puts "pins: $copied pin shapes copied from $::env(PIN_PLACEMENT_DEF)"
} elseif {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  # A derivative in another outline keeps release 1.2's pin sides and order. Each edge's pins are mapped from
  # their region in the floorplan DEF that PIN_ORDER_DEF names (the band between the bank rows on the west and
  # east edges, the stretch east of the bank rows on the north and south edges) onto the same region of this
  # floorplan, linearly, snapped to the track grid and kept at least the reference's smallest pitch apart, so
  # that the order along every edge is release 1.2's.
  set channel [open $::env(PIN_ORDER_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text found def_units] || $def_units != $dbu} {
    error "$::env(PIN_ORDER_DEF) is not in $dbu units per um"
  }
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text found ref_x0 ref_y0 ref_x1 ref_y1]} {
    error "no DIEAREA in $::env(PIN_ORDER_DEF)"
  }
  # the reference's bank rows, from its fixed key banks
  set ref_banks [regexp -all -inline "\n\\s*- \\S+ $KEY_BANK_MASTER \\+ FIXED \\( (-?\\d+) (-?\\d+) \\) (\\S+) ;" $text]
  if {[llength $ref_banks] != 16} {
    error "expected four key banks in $::env(PIN_ORDER_DEF), found [expr {[llength $ref_banks] / 4}]"
  }
  set bank_dbu_width [expr {round($bank_width * $dbu)}]
  set bank_dbu_height [expr {round($bank_height * $dbu)}]
  set ref_band_lo {}
  set ref_band_hi {}
  set ref_row_east {}
  foreach {entry x y orient} $ref_banks {
    if {$orient in {FS S}} {
      lappend ref_band_lo [expr {$y + $bank_dbu_height}]
    } else {
      lappend ref_band_hi $y
    }
    lappend ref_row_east [expr {$x + $bank_dbu_width}]
  }
  set ref_corner_lo [expr {[tcl::mathfunc::max {*}$ref_row_east] + round([lindex $MACRO_PLACE_HALO 0] * $dbu)}]
  set ref_corner_hi [expr {$ref_x1 - round($PIN_CORNER_AVOIDANCE * $dbu)}]
  set ref_regions [dict create \
    west [list [tcl::mathfunc::max {*}$ref_band_lo] [tcl::mathfunc::min {*}$ref_band_hi]] \
    east [list [tcl::mathfunc::max {*}$ref_band_lo] [tcl::mathfunc::min {*}$ref_band_hi]] \
    north [list $ref_corner_lo $ref_corner_hi] south [list $ref_corner_lo $ref_corner_hi]]
  set to_dbu [list [expr {round($band_yMin * $dbu)}] [expr {round($band_yMax * $dbu)}]]
  set new_regions [dict create west $to_dbu east $to_dbu \
    north [list [expr {round($corner_xMin * $dbu)}] [expr {round($corner_xMax * $dbu)}]] \
    south [list [expr {round($corner_xMin * $dbu)}] [expr {round($corner_xMax * $dbu)}]]]
  set new_x1 [expr {round($die_xMax * $dbu)}]
  set new_y1 [expr {round($die_yMax * $dbu)}]

  set pin_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set edges [dict create west {} east {} north {} south {}]
  foreach {entry name layer x1 y1 x2 y2 x y} [regexp -all -inline $pattern $pin_section] {
    set distance [dict create west [expr {$x - $ref_x0}] east [expr {$ref_x1 - $x}] south [expr {$y - $ref_y0}] \
      north [expr {$ref_y1 - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set along [expr {$side in {west east} ? $y : $x}]
    dict lappend edges $side [list $along $name $layer $x1 $y1 $x2 $y2 $x $y]
  }
  set tech [[ord::get_db] getTech]
  set copied 0
  dict for {side pins} $edges {
    set pins [lsort -integer -index 0 $pins]
    lassign [dict get $ref_regions $side] ref_lo ref_hi
    lassign [dict get $new_regions $side] new_lo new_hi
    set pitch [expr {$side in {west east} ? round(0.42 * $dbu) : round(0.48 * $dbu)}]
    set gaps [lmap a [lrange $pins 0 end-1] b [lrange $pins 1 end] {expr {[lindex $b 0] - [lindex $a 0]}}]
    set min_gap [expr {$gaps eq {} ? $pitch : [tcl::mathfunc::min {*}$gaps]}]
    if {[llength $pins] * $min_gap > $new_hi - $new_lo} {
      error "[llength $pins] $side pins do not fit [expr {($new_hi - $new_lo) / double($dbu)}] um at their pitch"
    }
    # linear map onto the new region, snapped to the track grid, then pushed apart to the smallest pitch,
    # forward from the low end and back from the high end
    set places {}
    foreach pin $pins {
      set along [expr {$new_lo + double([lindex $pin 0] - $ref_lo) * ($new_hi - $new_lo) / ($ref_hi - $ref_lo)}]
      lappend places [expr {round($along / $pitch) * $pitch}]
    }
    for {set i 1} {$i < [llength $places]} {incr i} {
      if {[lindex $places $i] < [lindex $places $i-1] + $min_gap} {
        lset places $i [expr {[lindex $places $i-1] + $min_gap}]
      }
    }
    set top [expr {$new_hi / $pitch * $pitch}]
    for {set i [expr {[llength $places] - 1}]} {$i >= 0} {incr i -1} {
      set limit [expr {$i == [llength $places] - 1 ? $top : [lindex $places $i+1] - $min_gap}]
      if {[lindex $places $i] > $limit} {
        lset places $i $limit
      }
    }
    if {[lindex $places 0] < $new_lo} {
      error "$side pins run past the low end of their region"
    }
    foreach pin $pins place $places {
      lassign $pin along name layer x1 y1 x2 y2 x y
      switch $side {
        west { set y $place }
        east { set y $place; set x [expr {$x - $ref_x1 + $new_x1}] }
        south { set x $place }
        north { set x $place; set y [expr {$y - $ref_y1 + $new_y1}] }
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pin $name of $::env(PIN_ORDER_DEF) is not a port of this netlist"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
        [expr {$y + $y2}]
      $bpin setPlacementStatus PLACED
      incr copied
    }
    puts [format "pins: %d %s pins from %.2f to %.2f um, in the order of %s" [llength $pins] $side \
      [expr {[lindex $places 0] / double($dbu)}] [expr {[lindex $places end] / double($dbu)}] $::env(PIN_ORDER_DEF)]
  }
  set signal_ports [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]]
  if {$copied != $signal_ports} {
    error "$copied pins mapped from $::env(PIN_ORDER_DEF) for $signal_ports signal ports"
  }
} else {
  place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $PIN_CORNER_AVOIDANCE
}
