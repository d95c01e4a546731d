# outline
set CORE_UTILIZATION 52
set CORE_ASPECT_RATIO 0.5
set CORE_MARGIN 15.0
set PLACE_SITE CoreSite

# macros
set MACRO_WEST_OFFSET 60.0
set MACRO_PLACE_HALO {10.0 10.0}
set BANK_GAP 30.0
set ERR_BUF_EAST_SPACE 40.0
set ERR_BUF_GAP 90.0
set CT_BUF_MIN_CHANNEL 40.0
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

# outline from the synthesized area, cells and macros alike
initialize_floorplan -utilization $CORE_UTILIZATION -aspect_ratio $CORE_ASPECT_RATIO \
  -core_space $CORE_MARGIN -site $PLACE_SITE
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
