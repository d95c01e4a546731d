# Release 3.0: the compact derivative. The RTL of release 1.2 (rtl/ with the patches of eco/), implemented again
# at 115 MHz in an outline sized for 65% starting utilization, with release 1.2's pin sides and order.
include = ["signoff/mineola_dec_compact.limits.toml", "signoff/mineola_dec.common.toml",
  "signoff/mineola_dec_compact.sources.toml"]
design = "build/compact/design.json"

[files]
synth = "build/compact/synth/mineola_dec.v"
def = "build/compact/flow/5_final.def"
gds = "build/compact/flow/5_final.gds"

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

# The derivative keeps release 1.2's ports and the order of its pins along each edge; outline, pin positions,
# cells, placement and wiring are its own.
[frozen]
start = "build/flow/5_final.def"
keep = ["ports", "pin_order"]
reason = "a derivative in a smaller outline: the ports and the pins' order along each edge are release 1.2's, the pin positions follow the shorter edges"
