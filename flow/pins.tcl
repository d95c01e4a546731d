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
} else {
  place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $PIN_CORNER_AVOIDANCE
}
