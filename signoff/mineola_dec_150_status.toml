# Release 3.3 at 150 MHz: the routed layout of the 150 MHz decap configuration (release 3.2) with the register
# interface's view of the BIST levels added by a functional ECO. Its reference is the synthesized RTL with the
# patches of eco/ at the grade's period.
include = ["signoff/mineola_dec_150.limits.toml", "signoff/mineola_dec_status.common.toml", "signoff/mineola_dec.sources.toml"]
design = "build/g150_status/source/design.json"

[files]
synth = "build/g150_status/synth/mineola_dec.v"
def = "build/g150_status/flow/5_final.def"
gds = "build/g150_status/flow/5_final.gds"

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
start = "build/g150_decap/flow/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_if.bist_*", "clkbuf_leaf_status_*"]
reason = "the register interface's view of the BIST levels is added to the routed layout of the 150 MHz decap configuration, whose abstract a chip has placed: ports, pins and outline stay as they are, no cell moves, new cells take free sites near the status synchronizer, the clock tree changes only by the new flops and leaf buffers, and decaps and fill are placed again in the free sites"

# No cell of the start moves, changes size or goes, and the change stays small: the view's 40 cells, the delay cell
# of its scan link and at most 9 buffers for its clock, reset and scan enable; the nets whose pins change and the
# neighbours that the router moves with them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 150
