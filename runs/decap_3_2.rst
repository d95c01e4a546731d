Decap cells of release 3.2
==========================

Release 3.2 puts decap cells into the free sites of the three configurations that a chip takes, on their routed
layouts, with nothing else changed (specification, section Decoupling capacitance). The runs of this record:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it was
   * - decap_markers
     - A scratch layout, not kept: the routed layout of the 115 MHz clock ECO filled as a first flow would fill
       it, with the kit's decap cells in the fill list, and the kit's Metal1 rules run on it (section Old
       markers, below)
   * - decap_stage
     - ``make decap-layout``, ``make g150-decap-layout`` and ``make compact-decap-layout`` with the views and
       ``make checks-decap``, ``make checks-g150-decap`` and ``make checks-compact-decap``, at the content of
       commit 192e5d9 (the Makefile of 09a44dd), before the sign-off runs. The grid current check of these
       targets read no sign-off run yet and failed for want of one; it passed once the record runs had written
       their currents.
   * - decap_signoff
     - ``signoff run signoff/NAME.toml -j 4`` for the three configurations, side by side on those layouts: 30
       checks passed in each, and the record check failed because ``runs/signoff.csv`` had no row for them yet
   * - decap_record
     - ``signoff run signoff/NAME.toml -j 4 --record`` for each, which wrote the rows of ``runs/signoff.csv``

The stage placed 72,731 decaps at 115 MHz, 71,560 at 150 MHz and 30,988 in the compact derivative, and the
capacitance check gives 13.3, 13.1 and 5.26 times the switched capacitance of one cycle against a target of 5.
Sign-off found no change on any routing or via layer, in the clock tree or in the logic, no DRC marker with the
kit's 862 rules, and LVS clean with the decaps in the netlist.

Old markers
-----------

No record of the early flow's markers was kept, so run decap_markers made them again on the routed layout of the 115
MHz clock ECO. The free sites were filled in two ways with the stock fill list (sg13g2_fill_1, sg13g2_fill_2,
sg13g2_decap_4, sg13g2_decap_8): by OpenROAD's own filler_placement on the DEF, which packs every free run with the
largest cells first, and by the flow's place-and-route tool, whose filler placement turned out to keep the decaps
clear of routed Metal1 (Tools, section Filler placement). The kit's Metal1 rules (``run_drc.py --table=metal1``, the
whole rule set) then ran on each GDS.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rule
     - Layout as routed, fill alone
     - Greedy fill with decaps
     - Fill of the place-and-route tool
   * - Decaps placed
     - none
     - 70,371 decap_8, 6,165 decap_4
     - 59,260 decap_8, 4,907 decap_4
   * - M1.b markers
     - 0
     - 12,711
     - 0
   * - M1.a markers
     - 0
     - 202
     - 0
   * - M1.e, M1.f, M1.g, M1.i markers
     - 0
     - 0
     - 0

Every marker of the greedy fill lies between a decap plate and a routed signal shape on Metal1:

.. list-table::
   :header-rows: 1
   :widths: 12 12 56 20

   * - Rule
     - Kind
     - Decap plate against
     - Markers
   * - M1.b
     - notch
     - a routed wire segment that it overlaps
     - 6,020
   * - M1.b
     - notch
     - the Via1 enclosure of a routed wire that it overlaps
     - 4,581
   * - M1.b
     - notch
     - a Via1 enclosure on a cell pin
     - 2
   * - M1.b
     - space
     - the Via1 enclosure of a routed wire
     - 1,236
   * - M1.b
     - space
     - a routed wire segment
     - 834
   * - M1.b
     - space
     - a Via1 enclosure on a cell pin
     - 38
   * - M1.a
     - notch
     - the Via1 enclosure of a routed wire that it overlaps (a 0.11 um sliver)
     - 202

None lies on a rail, a Via1 array of the grid, a router patch, a standard cell's own Metal1, a fill cell or a macro,
and none between two routed shapes. 13,131 of the 76,536 greedy decaps overlap routed signal Metal1, so most of the
markers are the visible side of shorts between a signal and a supply, and another 1,233 decaps come within 0.18 um
without overlapping. The cause is the flow's signal routing on Metal1 (its lowest routing layer), whose wires and
Via1 landings cross the free sites, and not the decap cells themselves. For example, at (1161.6, 433.1) um a
decap_8 plate overlaps the Metal1 segment of u_keyeq.token_high[7], and at (1548.6, 874.0) um a decap_8 plate lies
0.040 um from the Via1 enclosure of net _1597_.

The same study checked the cells. The decaps' Metal1 in the LEF equals their Metal1 in the kit's GDS (XOR area 0),
their plates lie 0.130 um (decap_4) and 0.155 to 0.175 um (decap_8) from the cell edges, and the Metal1 of every
other core cell of the kit lies at least 0.105 um from its left and right edges (sg13g2_and2_1 and sg13g2_and2_2 at
0.105 um), so abutting cells keep at least 0.235 um. The fill of the place-and-route tool raised the Metal1 density
of that layout from 27.5% to 37.3%, over the kit's minimum of 35% (rule M1.j), which the layout as routed misses;
density is the chip's to check (mineola-dec integration, section Fill, antennas and DRC).

Stage
-----

The stage removes the fill, finds the free runs of sites from the placed cells, collects every routed Metal1 shape
by query, marks the origins at which a decap's Metal1 would break M1.b, M1.e or M1.f against a shape, packs each run
for the most sites, and fills the rest. It takes about 10 s on each layout. In each the free sites found equal the
start's fill exactly, and no grid shape outside the rails was found, since the grid's Via1 arrays lie inside them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run decap_stage)
     - 115 MHz
     - 150 MHz
     - compact
   * - Free sites, runs, area
     - 539,095 in 16,351 runs, 0.978 mm2
     - 536,063 in 16,175 runs, 0.973 mm2
     - 232,033 in 13,029 runs, 0.421 mm2
   * - Routed Metal1 shapes (wire, Via1 enclosure, patch, macro)
     - 27,041, 132,527, 21,641, 7
     - 27,110, 133,454, 21,973, 7
     - 24,704, 130,625, 20,964, 7
   * - sg13g2_decap_8, sg13g2_decap_4 placed
     - 51,198, 21,533
     - 50,221, 21,339
     - 17,625, 13,363
   * - Sites and area of decaps
     - 444,518, 0.807 mm2 (82.5%)
     - 436,903, 0.793 mm2 (81.5%)
     - 176,827, 0.321 mm2 (76.2%)
   * - Sites left to fill: spacing to a routed wire
     - 60,352
     - 64,819
     - 28,451
   * - Sites left to fill: spacing to a Via1 enclosure
     - 24,071
     - 24,318
     - 16,810
   * - Sites left to fill: run shorter than a decap_4
     - 7,594
     - 7,553
     - 7,867
   * - Sites left to fill: packing remainder
     - 2,560
     - 2,470
     - 2,078

A site left to fill is counted under spacing where a decap_4 placed over it would break a rule, and under the
packing remainder where one would fit but the packing of its run left it over.

The kit's Metal1 rules alone (``run_drc.py --table=metal1``) were run on a development copy of the 115 MHz layout
that equals the stage's output, and found no marker, before the first sign-off run.

Capacitance
-----------

The AC run (``make decap-capacitance``) gives 35.47 fF for sg13g2_decap_8 and 17.92 fF for sg13g2_decap_4 at the
typical corner, and 33.77 and 17.07 fF at the slow corner and 125 C. The check takes 35.5 and 17.9 fF, and the AC
run fails where it no longer gives them (seen with 34.3 fF). The switched power is the internal and switching power
of the workload in ``make power`` at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run decap_stage, estimates from charge)
     - 115 MHz
     - 150 MHz
     - compact
   * - Switched power, period
     - 27.401 mW, 8.70 ns
     - 35.608 mW, 6.667 ns
     - 27.225 mW, 8.70 ns
   * - Switched capacitance P / (V^2 f)
     - 165.6 pF
     - 164.9 pF
     - 164.5 pF
   * - Decap capacitance
     - 2.203 nF
     - 2.165 nF
     - 0.865 nF
   * - Ratio (target 5)
     - 13.31
     - 13.13
     - 5.26
   * - Tiles of 100 um in the rows under twice their own switched capacitance
     - 1 (x 400-500, y 700-800 um: 6.15 pF against 3.21 pF)
     - none
     - 26, worst x 1800-1900, y 100-200 um: 2.34 pF against 2.61 pF

Tiles more than half under a macro hold no decaps and are listed apart (61, 60 and 66); the most that any of them
switches is 0.85 pF. Half of the compact derivative's 26 listed tiles lie at its east end (x 1,600 to 1,900 um),
among them the tiles that switch the most (up to 3.0 pF each) and the six whose decaps hold less than 1.2 times
their own switched capacitance (ratio 0.52 to 1.12). The seventh such tile, at x 800 to 900 um and y 1,000 um, lies
47% under a macro and switches 0.002 pF.

.. figure:: decap_tiles_115.png
   :width: 100%

   Decap capacitance per 100 um tile of the 115 MHz layout, from ``make checks-decap`` (run decap_stage). The
   SRAM macros hold none, and the red tile holds under twice its own switched capacitance.

The compact derivative passes with 5.26 times. Its packing already uses every site that the spacing rules allow
with the cells as the kit draws them, unturned.

Timing and extraction
---------------------

The two extractions of the flow differ in what they read. Sign-off's extraction and the views' SPEF (OpenRCX on
the DEF) read routed wires and not the inside of cells: every net of each decap layout's views SPEF has the
parasitics of its start's, compared net by net, the margins table on the views' SPEF (``make decap-margins`` and
the others) shows no change in any of its 320 figures, and sign-off gives the start's slacks. The router's own
extraction, which the flow's stages and the clock check on the flow's extraction read, also takes the Metal1 of
the cells beside a wire, and so sees the decaps' plates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Router's extraction, decap stage against start (run decap_stage)
     - 115 MHz
     - 150 MHz
     - compact
   * - Nets with more capacitance
     - 19,756 of 36,806
     - 19,945 of 37,088
     - 16,075 of 36,355
   * - Largest rise, data net
     - 6.27 fF (net4127, of 168.9 fF)
     - 7.35 fF (u_bank_arb._019_, of 145.3 fF)
     - 4.26 fF (net3996, of 94.6 fF)
   * - Largest rise, clock net
     - 2.41 fF (clknet_leaf_59_core_clk, of 20.7 fF)
     - 1.73 fF (clknet_leaf_85_u_keyeq__00394_, of 16.2 fF)
     - 1.02 fF (clknet_5_4__f_u_keyeq__00392_, of 25.2 fF)
   * - Sum of the rises
     - 2.9 pF
     - 2.7 pF
     - 1.4 pF

The margins on the router's extraction, the start's stage SPEF against the decap stage's, at each corner and mode
with one corner loaded (``build/*/margins_flow``, the same 320 figures), move by 0.027 ns at most: setup into key
bank 1's inputs at 115 MHz falls from +5.162 to +5.136 ns at the slow corner. The worst setup falls by 0.005 ns at
most (115 MHz, slow, shift), and the worst hold at the fast corner stays +0.040 ns at 115 MHz, rises from +0.086 to
+0.088 ns at 150 MHz, and stays +0.083 ns in the compact derivative. The thinnest margin of sign-off, +0.039 ns of
hold at the fast corner at 115 MHz, is therefore not moved by the plates on either extraction. The clock check on
the router's extraction gives 131.4, 131.4 and 125.2 ps for the worst tree pin at the slow corner, against 131.3,
131.3 and 125.1 ps at the start, and the fast corner's figures are unchanged.

The timer of the decap stage, with both corners and both modes in one session, read the 150 MHz layout's worst
hold as +0.069 ns against +0.093 ns at the end of the clock ECO stage. The sessions with one corner loaded find
no such change, and the difference comes from the multi-corner sessions' late timing of gated registers (mineola-dec
verification, section Known weaknesses).

Own checks
----------

Every own check passed on the three layouts (run decap_stage; the grid current check after run decap_record, and
the clock check on the router's extraction after commit 2fb4ffd):
the clock check on both extractions at both corners in both modes (worst tree pin at the slow corner 131.4, 131.4
and 125.2 ps on the router's extraction, 141.2, 139.1 and 135.9 ps on the views' SPEF), fanout (15, 15 and 14 loads), floorplan of the routed layout,
TopMetal2, scan shift and capture, four-state start-up, the views check (108,996, 108,106 and 66,800 instances in
the netlist, equal to the DEF's cells without fill), the LEF byte for byte equal to the start's, and the
capacitance check. The views check first failed on the 115 MHz layout, because it counted only instances with a
connected pin and so left the decaps out (36,265 against 108,996); it now counts an instance with an empty port
list too. The clock check on the router's extraction first failed on all three, which had no SPEF of the flow
("No rule to make target 'build/decap/flow/5_decap.spef'"); the decap stage now writes its extraction and times
it.

Sign-off
--------

Runs decap_signoff, each 30 checks passed and the record check failed for want of a row:

.. code-block:: text

   SIGNOFF FAIL mineola_dec_decap (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL mineola_dec_150_decap (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL mineola_dec_compact_decap (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   frozen pass layer/Metal1 | 0 changes            (and every routing and via layer to TopMetal1)
   frozen pass clock_tree | 0 changes
   goals pass nets_rerouted | 0 (at most 0)
   drc pass deck | ran 862 KLayout rules
   lvs pass top/mineola_dec | compared 133527 instances, 36809 nets and 322 ports

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run decap_signoff)
     - 115 MHz
     - 150 MHz
     - compact
   * - Setup, slow; hold, fast
     - +2.076 ns; +0.039 ns
     - +0.180 ns; +0.080 ns
     - +1.768 ns; +0.063 ns
   * - Power, typical, workload
     - 27.48 mW
     - 35.69 mW
     - 27.27 mW
   * - Static IR drop, VDD / VSS
     - 0.048% / 0.038%
     - 0.059% / 0.055%
     - 0.054% / 0.051%
   * - Frozen changes, cells added, removed, resized, moved, nets routed again
     - none; 0, 0, 0, 0, 0
     - none; 0, 0, 0, 0, 0
     - none; 0, 0, 0, 0, 0

Power rose by about 0.05 mW over the start's at 115 and 150 MHz, which is the decaps' leakage.

Runs decap_record, on the same layouts, wrote the rows of ``runs/signoff.csv`` with the same figures:

.. code-block:: text

   SIGNOFF PASS mineola_dec_decap: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mineola_dec_150_decap: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mineola_dec_compact_decap: 30 passed; not applicable: rebuilt, levels, faults, record

They took 60, 59 and 43 minutes side by side with four threads each. The own checks' grid current check then
passed on the three layouts with their currents: worst wire 15.7%, 36.0% and 16.4% of its DC limit (12.6%, 21.9%
and 15.6% at the starts), worst via 1.3%, 1.6% and 1.2%. Sign-off's static drop takes the decaps' supply pins into
its grid, so the worst wires now lie on the rails where a decap's supply finger meets them. At 150 MHz the worst is
a 0.34 um rail segment at (721.1, 487.6) um with 0.094 mA, which the check reads at the 0.26 um of the finger, the
narrower of the two shapes at its ends; at the rail's 0.44 um it is 21%. The static drop itself fell a little,
0.048% against 0.052% at 115 MHz and 0.059% against 0.063% at 150 MHz.
