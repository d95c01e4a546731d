include = ["signoff/mineola_dec.limits.toml", "signoff/mineola_dec.common.toml", "signoff/mineola_dec.sources.toml"]
design = "design.json"

[files]
synth = "build/synth/mineola_dec.v"
def = "build/flow/5_final.def"
gds = "build/flow/5_final.gds"

# modes, each with the constraints of release 1.1 and the period of 115 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power on the bench's workload run
[power]
workload = "test=workload"
