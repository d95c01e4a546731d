set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  set die_$side [expr {[$die $side] / double($dbu)}]
  set core_$side [expr {[$core $side] / double($dbu)}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {$found eq {}} {
    error "no instance of $master_name"
  }
  return [lsort -dictionary $found]
}

# macro origins on the track grid, rounded inwards
proc snap {value pitch origin direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# key banks: 0 and 1 along the north edge, pins facing south; 2 and 3 mirrored along the south edge
set banks [macros_of $KEY_BANK_MASTER]
if {[llength $banks] != 4} {
  error "expected four key banks, found $banks"
}
lassign [macro_size $KEY_BANK_MASTER] bank_width bank_height
set bank_x0 [snap [expr {$die_xMin + $MACRO_WEST_OFFSET}] 0.48 $core_xMin up]
set bank_x1 [snap [expr {$bank_x0 + $bank_width + $BANK_GAP}] 0.48 $core_xMin up]
set north_y [snap [expr {$core_yMax - $bank_height}] 0.42 $core_yMin down]
set south_y $core_yMin
foreach bank $banks x [list $bank_x0 $bank_x1 $bank_x0 $bank_x1] y [list $north_y $north_y $south_y $south_y] \
  orient {R0 R0 MX MX} {
  place_macro -macro_name $bank -location [list $x $y] -orientation $orient -exact
}
set row_east [expr {$bank_x1 + $bank_width}]

# band between the bank rows
set band_yMin [expr {$south_y + $bank_height}]
set band_yMax $north_y
set band_centre [expr {($band_yMin + $band_yMax) / 2.0}]

# ciphertext buffer flat across the west part of the band, pins facing into the band
set ct_buf [macros_of $CT_BUF_MASTER]
lassign [macro_size $CT_BUF_MASTER] ct_width ct_height
set ct_y [snap [expr {$band_centre - $ct_height / 2.0}] 0.42 $core_yMin down]
if {$ct_y - $band_yMin < $CT_BUF_MIN_CHANNEL + [lindex $MACRO_PLACE_HALO 1]} {
  error "band too low for the ciphertext buffer channels"
}
set ct_x [snap [expr {$bank_x0 + $CT_BUF_WEST_SHIFT}] 0.48 $core_xMin up]
place_macro -macro_name $ct_buf -location [list $ct_x $ct_y] -orientation $CT_BUF_ORIENT -exact

# error buffers at the east end, pin edges facing each other across the output stage
set err_bufs [macros_of $ERR_BUF_MASTER]
lassign [macro_size $ERR_BUF_MASTER] err_width err_height
set err_x [snap [expr {$core_xMax - $ERR_BUF_EAST_SPACE - $err_width}] 0.48 $core_xMin down]
set err_y0 [snap [expr {$band_centre + $ERR_BUF_GAP / 2.0}] 0.42 $core_yMin up]
set err_y1 [snap [expr {$band_centre - $ERR_BUF_GAP / 2.0 - $err_height}] 0.42 $core_yMin down]
place_macro -macro_name [lindex $err_bufs 0] -location [list $err_x $err_y0] -orientation R0 -exact
place_macro -macro_name [lindex $err_bufs 1] -location [list $err_x $err_y1] -orientation MX -exact

foreach name [concat $banks $ct_buf $err_bufs] {
  [$block findInst $name] setPlacementStatus FIRM
}

# no cells in the slot between the banks of a row
foreach y [list $north_y $south_y] {
  create_blockage -region [list [expr {$bank_x0 + $bank_width}] $y $bank_x1 [expr {$y + $bank_height}]]
}
