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
