# west streams and core clock along the band, east stream beside the error buffers
set_io_pin_constraint -region left:$band_yMin-$band_yMax -pin_names [get_ports $WEST_PINS]
set_io_pin_constraint -region right:$band_yMin-$band_yMax -pin_names [get_ports $EAST_PINS]

# register interface in the north-east corner, scan and BIST in the south-east, clear of the bank rows
set corner_xMin [expr {$row_east + [lindex $MACRO_PLACE_HALO 0]}]
set corner_xMax [expr {$die_xMax - $PIN_CORNER_AVOIDANCE}]
set_io_pin_constraint -region top:$corner_xMin-$corner_xMax -pin_names [get_ports $NORTH_PINS]
set_io_pin_constraint -region bottom:$corner_xMin-$corner_xMax -pin_names [get_ports $SOUTH_PINS]

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $PIN_CORNER_AVOIDANCE
