# Release 1.2: the functional ECO on the routed layout of release 1.1, which gives every clock gate scan_en alone
# as its test enable. Its reference is the synthesized RTL with the patches of eco/ applied.
include = ["signoff/mineola_dec.limits.toml", "signoff/mineola_dec.common.toml", "signoff/mineola_dec.sources.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/mineola_dec.v"
def = "build/eco/flow/5_final.def"
gds = "build/eco/flow/5_final.gds"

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

[frozen]
start = "build/flow/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change: an existing tie-low cell takes over one input of the test-enable OR, and only the two nets whose pins change are routed again"

# targets of the change, set from its plan before the first run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
