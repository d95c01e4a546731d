# Release 3.1 at 150 MHz: the routed layout of the 150 MHz grade (release 2.0) with a clock ECO that holds every pin
# of both clock trees to the clock transition limit. Its reference is the grade's synthesized RTL.
include = ["signoff/mineola_dec_150.limits.toml", "signoff/mineola_dec.common.toml", "signoff/mineola_dec.sources.toml"]
design = "build/g150/design.json"

[files]
synth = "build/g150/synth/mineola_dec.v"
def = "build/g150_clock_eco/flow/5_final.def"
gds = "build/g150_clock_eco/flow/5_final.gds"

# modes, each with the constraints of the 115 MHz releases at the grade's period and then the clock transition limit
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/clock_transition.sdc"]
vars = { CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/clock_transition.sdc"]
vars = { CORE_PERIOD = "6.667" }

# power on the bench's workload run at the grade's period
[power]
workload = "test=workload,period_ns=6.667"

[frozen]
start = "build/g150/flow/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "a clock ECO on the routed layout of the 150 MHz grade, whose abstract (release 1.2's) a chip has placed: ports, pins, their order and the outline stay, and the logic differs only by clock buffers; clock cells are sized, copied, added or given other taps, data cells stay where they are, and the nets on changed cells are routed again"

# Targets of the change, from the trial legalization of the clock ECO's first round (make g150-clock-eco-trial:
# 7 cells added, 3 removed, 9 resized, 32 nets routed again). The rounds after the first repair what routing
# shows, so the targets allow three rounds the size of the first for added and removed cells and twice its resizes;
# only a resized cell may move, within its room; and the nets routed again are four times the first round's, since
# the detailed router also rewires data nets beside the clock nets that it routes again.
[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "cells_removed"
max = 9

[[goal]]
figure = "cells_resized"
max = 18

[[goal]]
figure = "cells_moved"
max = 9

[[goal]]
figure = "nets_rerouted"
max = 128
