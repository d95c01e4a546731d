First layout and the power grid
===============================

Run: the layout flow on a development netlist of 33,348 cells and 8,342 registers, in which the key-equation
unit and the output stage were still stand-ins, to bring the floorplan, grid and stages up before the RTL was
complete. It reached detailed routing. The figures are not those of the design, and the netlist was not kept.

Placement at the slow corner with ideal clocks gave WNS -0.415 ns and TNS -8.3 ns. The worst path ran from
key_tvalid (3.9 ns of input delay) through an inverter chain to the enables of the 64 write-data registers of the
key loader, and ct_tvalid had the same shape. Both stream inputs are now captured in registers with no logic in
front, and the listed paths have over 2.6 ns of slack after placement.

After the clock tree, setup was +1.26 ns and hold +0.10 ns, and the routed layout had 0 router violations and 0
antenna faults, with +1.68 ns of setup and +0.076 ns of hold after extraction.

The first grid put Metal5 straps over the standard cells at a pitch of 15 um, which is not a whole number of
cell rows. The straps then lay over Metal1 rails of the other net and cut their via stacks to TopMetal1, and the
grid generator stopped (PDN-0179). The grid now places the Metal5 straps in the middle of the rows at a pitch of
whole rows, one row apart between VDD and VSS, so that no strap cuts a rail's stack. Metal1 rails join TopMetal1
through via stacks, and Metal5 joins TopMetal1 and every SRAM supply pin.

The broadcast fanout check on this layout found 50 registers of the coefficient broadcasts and phase controls
over 16 loads (worst 36). The registers were split into copies of at most 15 loads, counting the scan input.
