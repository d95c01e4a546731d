# Release 3.2 at 115 MHz: the routed layout of the 115 MHz clock ECO (release 3.1) with decap cells in place of fill
# wherever the routed Metal1 leaves the kit's spacing. Its reference is release 1.2's: the synthesized RTL with the
# patches of eco/.
include = ["signoff/mineola_dec.limits.toml", "signoff/mineola_dec.common.toml", "signoff/mineola_dec.sources.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/mineola_dec.v"
def = "build/decap/flow/5_final.def"
gds = "build/decap/flow/5_final.gds"

# modes, each with the constraints of release 1.1 and then the clock transition limit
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
start = "build/clock_eco/flow/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "decap cells take the place of fill cells in the routed layout of the 115 MHz clock ECO, whose abstract a chip has placed: cells, wires, vias, pins, grid and clock tree stay exactly as they are, and only fill sites change"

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
