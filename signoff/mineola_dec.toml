include = ["signoff/mineola_dec.limits.toml", "signoff/mineola_dec.common.toml"]
design = "design.json"

[files]
synth = "build/synth/mineola_dec.v"
def = "build/flow/5_final.def"
gds = "build/flow/5_final.gds"
