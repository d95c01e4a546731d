kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["key_tdata", "key_tvalid", "key_tlast", "ct_tdata", "ct_tvalid", "ct_tlast"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["err_tdata", "err_tvalid", "err_tlast", "err_reject"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 36000

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "decaps_per_s"
value = "1000000000 / (8.70 * bench_decap_interval_cycles)"
min = 7600

[[goal]]
figure = "die_area_um2"
max = 2200000

[[goal]]
figure = "power_mw"
max = 40.0
