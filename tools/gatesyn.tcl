lassign $argv out_dir top horner_cells sdc_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir/reports

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}

set_thread_count 8

# libraries
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# The flops are swapped for scan flops after the floorplan, so synthesis maps to plain ones only.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
read_rtl -top $top -parameter HORNER_CELLS=$horner_cells {*}$rtl_files
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates for shared enables
# A gate takes the area of about three enable multiplexers and a branch of its own in the clock tree, so
# sets of fewer than four bits keep their multiplexers. These are mostly single control flags and counter
# bits, whose enables differ bit by bit.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gating passes over every register whose clear an untimed input reaches. The core clear comes
# from the reset synchronizer through the test_mode multiplexer, and the constraints leave core_rst_n
# asynchronous and test_mode static, which would keep about 1,300 enables as multiplexers. Synthesis
# therefore times both ports to core_clk, as functional mode sees them. Layout and sign-off read the
# constraints as written.
unset_path_exceptions -from [get_ports core_rst_n]
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n test_mode}]

# Synthesis aims at 92% of each period, which leaves about 0.7 ns of the core clock for what
# placement, the clock tree and extraction take back. Without it the estimate ends near zero slack.
set_layout_estimate -figures {aim 0.92}

synthesize -stages $out_dir/stages

# results
write_netlist -flat -paths $out_dir/$top.v
write_hints $out_dir/hints
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/reports/paths.txt
report_wns -max > $out_dir/reports/wns.txt
report_tns -max > $out_dir/reports/tns.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
write_register_record -flat $out_dir/reports/registers.tsv
