# Release 3.1 at 115 MHz: the routed layout of release 1.2 with a clock ECO that holds every pin of both clock
# trees to the clock transition limit. Its reference is release 1.2's: the synthesized RTL with the patches of eco/.
include = ["signoff/mineola_dec.limits.toml", "signoff/mineola_dec.common.toml", "signoff/mineola_dec.sources.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/mineola_dec.v"
def = "build/clock_eco/flow/5_final.def"
gds = "build/clock_eco/flow/5_final.gds"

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
start = "build/eco/flow/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "a clock ECO on the routed layout of release 1.2, whose abstract a chip has placed: ports, pins, their order and the outline stay, and the logic differs only by clock buffers; clock cells are sized, copied, added or given other taps, data cells stay where they are, and the nets on changed cells are routed again"

# Targets of the change, from the trial legalization of the clock ECO's first round (make clock-eco-trial:
# 7 cells added, 1 removed, 6 resized, 29 nets routed again). The rounds after the first repair what routing
# shows, so the targets allow three rounds the size of the first for added and removed cells and twice its resizes;
# only a resized cell may move, within its room; and the nets routed again are four times the first round's, since
# the detailed router also rewires data nets beside the clock nets that it routes again.
[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 12

[[goal]]
figure = "cells_moved"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 116
