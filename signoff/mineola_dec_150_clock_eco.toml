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
