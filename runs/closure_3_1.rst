Closure run of release 3.1
==========================

Run closure_3_1: ``make signoff NUM_CORES=8`` in a fresh clone of commit d039976, with ``build/`` linked to an
empty folder. It built the layouts and views of release 1.1, the ECO of release 1.2, the 150 MHz grade, the compact
derivative and the two clock ECOs in 18 minutes, and ran the first batch of three whole sign-off runs (releases
1.1, 1.2 and 2.0) side by side with 4 threads each. During the second batch the machine's disk filled with the
builds of earlier sessions, the three runs of that batch stopped with "No space left on device", and the
``make signoff`` process ended with the session's shell before it reached the own checks. Once the old builds were
deleted, the second batch's three sign-off runs (compact derivative and the two clock ECOs) and ``make -k checks``
ran again on the same build, with the same commands that ``make signoff`` runs. Commits after d039976 change the
own checks' recipe (margins and LEF comparison after a failed check), the recorded figures (345c7f9) and documents
only.

Layouts against the closure run of release 3.0
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - File
     - SHA-256 (first 16 digits)
     - Equal to release 3.0's
   * - Release 1.1 synthesized netlist, routed DEF, final netlist
     - 253cf93a0e3e9617, daacd3e2435bc601, ab99033aade1d774
     - yes
   * - Release 1.2 ECO reference synthesis, ECO DEF
     - 966185d3496693c5, d48587207f5b6d2e
     - yes
   * - 150 MHz grade synthesized netlist, routed DEF, final netlist
     - e0b38da39e026272, d9834107fe58f076, 85eaf6bd4a614bb4
     - yes
   * - Compact derivative final netlist, LEF
     - b88fa56776bb87fb, fb4d21dc635b1b70
     - yes
   * - Compact derivative routed DEF
     - 620b6e0a28b7cf95
     - **no** (09bc9524a91da307)
   * - 115 MHz clock ECO routed DEF, final netlist, LEF
     - 8f545776d3bf3504, f48cef0fb0d810fb, e2278dc77f0560c0
     - new; equal to runs clock_eco_115 and clock_eco_115_signoff
   * - 150 MHz clock ECO routed DEF, final netlist, LEF
     - 7a75061424ed8e02, 780ce770dd940336, 74b3414a76ebfba3
     - new; equal to runs clock_eco_150 and clock_eco_150_signoff

The compact derivative's routed DEF differs from release 3.0's in the wiring of one data net, ``_0445_``: three
Metal2 and Metal3 segments and a via lie 0.48 um apart (15 lines of the DEF). Its cells, places, netlist and LEF
are equal. The derivative's scripts and settings are unchanged since release 3.0, so its detailed route did not
repeat bit for bit in this run (a weakness, listed in the verification notes); its sign-off run below judges the
layout as built.

Results
-------

First batch, 44 to 45 minutes side by side::

   mineola_dec: SIGNOFF PASS mineola_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mineola_dec_eco: SIGNOFF PASS mineola_dec_eco: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_150: SIGNOFF PASS mineola_dec_150: 31 passed; not applicable: rebuilt, levels, faults

Second batch, run again on the same build after the full disk (about 78 minutes side by side)::

   mineola_dec_compact: SIGNOFF PASS mineola_dec_compact: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_clock_eco: SIGNOFF FAIL mineola_dec_clock_eco (not signed off): 30 passed; failed: record
   mineola_dec_150_clock_eco: SIGNOFF FAIL mineola_dec_150_clock_eco (not signed off): 30 passed; failed: record

Both clock ECOs failed only the record check: "1 figures are not in runs/signoff.csv (--record writes them):
wire_length_um", the figure of the routing check, which their record runs had left out. ``signoff run ...
--record --only routing,record`` on each wrote it (commit 345c7f9), the clone moved to that commit, and both whole
runs ran again on the same build, side by side with both release runs (``--release``), 3 threads each, in 61 and
59 minutes::

   SIGNOFF PASS mineola_dec_clock_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mineola_dec_150_clock_eco: 31 passed; not applicable: rebuilt, levels, faults
   release: SIGNOFF PASS mineola_dec_clock_eco: 31 passed; not applicable: rebuilt, levels, faults
   release: SIGNOFF PASS mineola_dec_150_clock_eco: 31 passed; not applicable: rebuilt, levels, faults

Sign-off passes the 150 MHz clock ECO: its one open tree pin is a slew at the slow corner inside the tree, which
sign-off does not judge. The project's clock check fails on it, so that configuration is not signed off.

``make -k checks`` on the six layouts, after the second batch: every target of releases 1.1, 1.2 and 2.0 and of
the compact derivative passed, the bad-input targets among them (scan shift with a gate's SCE tied low on three
layouts, scan capture on release 1.1's netlist, the floorplan check with two west pins traded, and the tree slew
check on the grade, which failed on 35 pins, worst clkbuf_leaf_60_core_clk/A at 448.5 ps, as in release 2.0). The
clock ECOs' own checks ran while their sign-off folders were being emptied by the reruns above, so their grid
current check found no current files; both ran again after the reruns. ``make checks-clock-eco`` passed in full (exit 0: four-state, scan shift and
capture, fanout 15, the clock check in all eight sessions, worst 131.3 ps slow on the flow's extraction and 141.2 ps
on the views' SPEF, TopMetal2, grid current 12.6% / 1.0%, views check 0 failed, power, margins, LEF equal to
release 1.2's but for the antenna data). ``make checks-g150-clock-eco`` passed every target but the clock check,
which failed in its four slow-corner sessions on sram_clock_buffer_4/A alone (162.7 ps flow, 158.1 ps views), as
the configuration's settings list it open; grid current 15.7% / 1.5%, views check 0 failed, LEF equal, margins
written. ``make signoff`` therefore ends with a failure while that pin stays over the limit.

Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) passed at commit d039976: 15 passed,
0 failed, in 10 min 54 s, and again at commit 8826618: 15 passed, 0 failed, in 11 min 43 s. An earlier run at ffe1baa failed 6 of 15 steps on sign-off's lock check, which refused
the project row then in ``tb/pending``; that row was removed (release notes, section Release 3.1).

Not run: glitch power, dynamic IR drop and the density rules, as in the earlier releases.
