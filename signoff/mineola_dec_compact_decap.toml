# Release 3.2, compact: the routed layout of the compact derivative (release 3.0) with decap cells in place of fill
# wherever the routed Metal1 leaves the kit's spacing. Its reference is the derivative's synthesized RTL.
include = ["signoff/mineola_dec_compact.limits.toml", "signoff/mineola_dec.common.toml",
  "signoff/mineola_dec_compact.sources.toml"]
design = "build/compact/design.json"

[files]
synth = "build/compact/synth/mineola_dec.v"
def = "build/compact_decap/flow/5_final.def"
gds = "build/compact_decap/flow/5_final.gds"

# modes, each with the constraints of release 1.1 and then the clock transition limit, which the derivative's tree
# meets as routed
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/clock_transition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/clock_transition.sdc"]

# power on the bench's workload run
[power]
workload = "test=workload"

[frozen]
start = "build/compact/flow/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "decap cells take the place of fill cells in the routed layout of the compact derivative, whose abstract a chip has placed: cells, wires, vias, pins, grid and clock tree stay exactly as they are, and only fill sites change"

# Nothing but fill changes: no net is routed again and no cell moves or changes size.
[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
