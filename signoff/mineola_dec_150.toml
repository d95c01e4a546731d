# Release 2.0: the 150 MHz speed grade. The RTL of release 1.2 (rtl/ with the patches of eco/), implemented again
# with core_clk at 6.667 ns in the outline, pins, macro placement and grid of release 1.2.
include = ["signoff/mineola_dec_150.limits.toml", "signoff/mineola_dec.common.toml", "signoff/mineola_dec.sources.toml"]
design = "build/g150/design.json"

[files]
synth = "build/g150/synth/mineola_dec.v"
def = "build/g150/flow/5_final.def"
gds = "build/g150/flow/5_final.gds"

# modes, with the constraints of the 115 MHz releases at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "6.667" }

# power on the bench's workload run at the grade's period
[power]
workload = "test=workload,period_ns=6.667"

# The chip takes either grade with one LEF, so the grade keeps the ports, pin shapes and order, and outline of
# release 1.2, whose routed layout is release 1.1's.
[frozen]
start = "build/flow/5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the same abstract as release 1.2: ports, pins and outline are kept; cells, placement and wiring are the grade's own"
