# The core clock's period: 8.70 ns in the 115 MHz releases. A speed grade gives its own in the environment
# variable CORE_PERIOD, which its sign-off configuration sets for each mode and its flow for every stage.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 8.70
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# scan_en and test_mode are held low by the chip in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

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

# scan data
# The chains are idle in functional mode, but after stitching scan_out follows the last register of
# each chain, so both scan buses keep the south edge budget here.
set_input_delay {*}$core_edge -max 3.9 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# ahb-lite and interrupt
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set_input_delay {*}$fabric_edge -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$fabric_edge -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# resets
# The fabric releases hresetn on an hclk edge, so its recovery and removal are timed like an AHB input.
set_input_delay {*}$fabric_edge -max 10.0 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports hresetn]

# core_rst_n has no clock outside the block. It only reaches the reset synchronizer and the
# synchronizer of the core reset status, so its delay is bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Removal at those synchronizers is resolved by their second stage, not by timing.
set_false_path -hold -from [get_ports core_rst_n]

# crossings
# Every path between the clocks ends in a two-flop synchronizer or on handshake data that is held
# until its synchronized request is seen. Bounding each direction to one core_clk period keeps
# the bits of a word within one sampling cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Same bound for the hclk to core_clk direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# Same for the hclk to core_clk direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
