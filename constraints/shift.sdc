# The core clock's functional period, which bounds core_rst_n below: 8.70 ns in the 115 MHz releases. A speed grade gives its own in the environment
# variable CORE_PERIOD, which its sign-off configuration sets for each mode and its flow for every stage.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 8.70
}

# clocks
# The tester drives both clocks from one 25 MHz source in phase, so paths between them are timed
# as synchronous. This includes a chain that changes domain through its lockup latch.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift mode
# The tester holds scan_en and test_mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# scan data
set_input_delay {*}$core_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# west streams
set west_inputs [get_ports {key_tdata[*] key_tvalid key_tlast ct_tdata[*] ct_tvalid ct_tlast}]
set_input_delay {*}$core_edge -max 3.9 $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs

set west_outputs [get_ports {key_tready ct_tready}]
set_output_delay {*}$core_edge -max 3.5 $west_outputs
set_output_delay {*}$core_edge -min 0.0 $west_outputs

# east stream
set east_outputs [get_ports {err_tdata[*] err_tvalid err_tlast err_reject}]
set_output_delay {*}$core_edge -max 3.5 $east_outputs
set_output_delay {*}$core_edge -min 0.0 $east_outputs

set_input_delay {*}$core_edge -max 3.9 [get_ports err_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports err_tready]

# sram bist
set_input_delay {*}$core_edge -max 3.9 [get_ports bist_start]
set_input_delay {*}$core_edge -min 0.0 [get_ports bist_start]

set bist_outputs [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core_edge -max 3.5 $bist_outputs
set_output_delay {*}$core_edge -min 0.0 $bist_outputs

# ahb-lite and interrupt
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set_input_delay {*}$fabric_edge -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$fabric_edge -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# resets
set_input_delay {*}$fabric_edge -max 10.0 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports hresetn]

# With test_mode high core_rst_n bypasses its synchronizer and clears the core registers directly.
# The tester keeps it released during the shift, so it stays bounded as an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Its release is not timed against either clock in this mode.
set_false_path -hold -from [get_ports core_rst_n]
