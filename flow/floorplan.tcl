# outline
# The outline is that of release 1.0, frozen with its RTL: 1.367 mm2 of cells and macros at 52% and an aspect
# ratio of 0.5, with a 15 um margin. Later netlists keep it, so the macros, pins and grid stay in place.
set DIE_AREA {0.0 0.0 2323.0 1176.5}
set CORE_MARGIN 15.0
set PLACE_SITE CoreSite

# macros
set MACRO_WEST_OFFSET 60.0
set MACRO_PLACE_HALO {10.0 10.0}
set BANK_GAP 30.0
set ERR_BUF_EAST_SPACE 40.0
set ERR_BUF_GAP 90.0
set CT_BUF_MIN_CHANNEL 40.0
set CT_BUF_WEST_SHIFT 0.0
set CT_BUF_ORIENT R0
set ROW_MIN_WIDTH 20.0

# pins
set IO_PLACER_H Metal3
set IO_PLACER_V Metal2
set PIN_CORNER_AVOIDANCE 30.0
set WEST_PINS {key_* ct_* core_clk core_rst_n}
set EAST_PINS {err_*}
set NORTH_PINS {hsel haddr* htrans* hwrite hsize* hready hwdata* hrdata* hreadyout hresp irq hclk hresetn}
set SOUTH_PINS {scan_en test_mode scan_in* scan_out* bist_*}

source [file dirname [info script]]/setup.tcl

lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
set core_area [list [expr {$die_x0 + $CORE_MARGIN}] [expr {$die_y0 + $CORE_MARGIN}] \
  [expr {$die_x1 - $CORE_MARGIN}] [expr {$die_y1 - $CORE_MARGIN}]]
initialize_floorplan -die_area $DIE_AREA -core_area $core_area -site $PLACE_SITE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# tracks on the cell grid, in step with the rows
set x_offset [expr {fmod([$core xMin] / double($dbu), 0.48)}]
set y_offset [expr {fmod([$core yMin] / double($dbu), 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# scan flops go in before the grid is built
source $flow_dir/scan.tcl
scan_replace_flops

cut_rows -halo_width_x [lindex $MACRO_PLACE_HALO 0] -halo_width_y [lindex $MACRO_PLACE_HALO 1] \
  -row_min_width $ROW_MIN_WIDTH
source $flow_dir/pdn.tcl

report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
write_sdc $results/1_floorplan.sdc
