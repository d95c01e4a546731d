include = "signoff/mineola_dec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mineola_dec.v"
def = "build/flow/5_final.def"
gds = "build/flow/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"

# budgets of the ports that the specification's targets leave open, as the interface description gives them
[[timing.port]]
name = ["err_tready", "bist_start", "scan_in"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["key_tready", "ct_tready", "bist_done", "bist_fail", "scan_out"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]
