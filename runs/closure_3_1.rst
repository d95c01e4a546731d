Closure run of release 3.1
==========================

Run closure_3_1_clean: ``make signoff NUM_CORES=8`` in a fresh clone of commit 6ca5075, with ``build/`` linked to
an empty folder, in one uninterrupted run of 174 min 52 s (exit 0, 04:58 to 07:53 UTC). It built the layouts and views of
release 1.1, the ECO of release 1.2, the 150 MHz grade, the compact derivative and the two clock ECOs in
21 minutes, ran the six whole sign-off runs in two batches of three side by side with 4 threads each (53 and 52
minutes), and then ``make -k checks`` on the six layouts (49 minutes, beside the release runs below). The release bars of the two clock ECOs
then ran on the same build (``make clock-eco-release g150-clock-eco-release NUM_CORES=4``). Commits after 6ca5075
change documents only. The earlier closure run of release 3.1, closure_3_1, at commit d039976, is kept below.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - File
     - SHA-256 (first 16 digits)
     - Equal to
   * - Release 1.1 synthesized netlist, routed DEF, final netlist
     - 253cf93a0e3e9617, daacd3e2435bc601, ab99033aade1d774
     - release 3.0's closure run
   * - Release 1.2 ECO reference synthesis, ECO DEF
     - 966185d3496693c5, d48587207f5b6d2e
     - release 3.0's closure run
   * - 150 MHz grade synthesized netlist, routed DEF, final netlist
     - e0b38da39e026272, d9834107fe58f076, 85eaf6bd4a614bb4
     - release 3.0's closure run
   * - Compact derivative routed DEF, final netlist, LEF
     - 09bc9524a91da307, b88fa56776bb87fb, fb4d21dc635b1b70
     - release 3.0's closure run
   * - 115 MHz clock ECO routed DEF, final netlist, LEF
     - 8f545776d3bf3504, f48cef0fb0d810fb, e2278dc77f0560c0
     - runs clock_eco_115 and closure_3_1
   * - 150 MHz clock ECO routed DEF, final netlist, LEF
     - c94de798cc674605, 01a8b914d61e3163, 83f8337516480a62
     - runs clock_eco_150_closed and clock_eco_150_closed_record

Every layout of releases 1.1 to 3.0 has the hashes of release 3.0's closure run, the compact derivative's routed
DEF among them; in run closure_3_1 it had differed in one data net, and the derivative's route stage gives either
layout from the same database (run record Repeats of the compact derivative's route stage). The 115 MHz clock
ECO repeated its layout of run closure_3_1 under the stage of commit 0bce801, whose new remedies are off in its
settings, and the 150 MHz clock ECO the layout of its record run.

Results
-------

First batch, 47 to 53 minutes side by side::

   mineola_dec: SIGNOFF PASS mineola_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mineola_dec_eco: SIGNOFF PASS mineola_dec_eco: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_150: SIGNOFF PASS mineola_dec_150: 31 passed; not applicable: rebuilt, levels, faults

Second batch, 43 to 51 minutes side by side::

   mineola_dec_compact: SIGNOFF PASS mineola_dec_compact: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_clock_eco: SIGNOFF PASS mineola_dec_clock_eco: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_150_clock_eco: SIGNOFF PASS mineola_dec_150_clock_eco: 31 passed; not applicable: rebuilt, levels, faults

In each run the record check found every main figure within 2% of ``runs/signoff.csv`` (22 items), and the
clock ECOs' frozen check and targets passed::

   PASS  frozen       5 of 5 items passed, 421 s        (mineola_dec_150_clock_eco)
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

The whole run of the 150 MHz clock ECO, check by check (``build/signoff/mineola_dec_150_clock_eco.log``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  crossings    7 of 7 items passed, 123 s
   PASS  grid         7 of 7 items passed, 219 s
   PASS  antenna      1 of 1 items passed, 252 s
   PASS  bench        13 of 13 items passed, 409 s
   PASS  frozen       5 of 5 items passed, 421 s
   PASS  parasitics   3 of 3 items passed, 423 s
   PASS  electrical   19 of 19 items passed, 424 s
   PASS  corners      12 of 12 items passed, 436 s
   PASS  slack        42 of 42 items passed, 457 s
   PASS  coverage     3 of 3 items passed, 461 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  lvs          12 of 12 items passed, 939 s
   PASS  exceptions   3 of 3 items passed, 1046 s
   PASS  clocks       16 of 16 items passed, 1047 s
   PASS  constrained  19 of 19 items passed, 1047 s
   PASS  sdc          23 of 23 items passed, 1048 s
   PASS  power        4 of 4 items passed, 1740 s
   PASS  macros       15 of 15 items passed, 1745 s
   PASS  rtl          6 of 6 items passed, 2178 s
   PASS  ir           2 of 2 items passed, 2295 s
   PASS  gatesim      18 of 18 items passed, 2309 s
   PASS  mutants      2 of 2 items passed, 2713 s
   PASS  drc          3 of 3 items passed, 3083 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s

Release bars on the same build::

   release: SIGNOFF PASS mineola_dec_clock_eco: 31 passed; not applicable: rebuilt, levels, faults
   release: SIGNOFF PASS mineola_dec_150_clock_eco: 31 passed; not applicable: rebuilt, levels, faults

Each took about 25 minutes with 4 threads, the two side by side with the own checks.

``make -k checks`` on the six layouts passed every target (exit 0 of ``make signoff``), the bad-input targets
among them: scan shift with a gate's SCE tied low on three layouts, scan capture on release 1.1's netlist, the
floorplan check with two west pins traded, and the tree slew check on the grade, which failed as it must::

   clock: FAIL, tree slew over 150.0 ps (slow, func) at 35 of 13146 pins of 2059 clock nets, worst clkbuf_leaf_60_core_clk/A 448.5 ps, ...
   clock tree bad: pass, the check failed on the grade's tree slew

The clock ECOs' own checks, from the same log:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``make checks-clock-eco``
     - ``make checks-g150-clock-eco``
   * - Clock check, eight sessions, worst tree pin slow (flow's extraction / views' SPEF)
     - pass, 131.3 / 141.2 ps at clkbuf_leaf_5_u_keyeq__00391_/A
     - pass, 131.3 ps at clock_eco_clone_1/A / 139.1 ps at clock_eco_repeater_011021/A
   * - Grid current, worst wire / via
     - pass, 12.6% / 1.0%
     - pass, 21.9% / 1.7%
   * - Views check
     - 0 failed
     - 0 failed
   * - Power on the workload
     - 27.41 mW
     - 35.62 mW
   * - LEF against release 1.2's
     - equal but for the pins' antenna data
     - equal but for the pins' antenna data
   * - Four-state, scan shift and capture, fanout, TopMetal2, margins table
     - pass, table written
     - pass, table written, equal to run clock_eco_150_closed_record's

Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) passed at commit 6e2c77e, whose flow
and checks equal 6ca5075's: 15 passed, 0 failed, in 10 min 48 s.

Not run: glitch power, dynamic IR drop and the density rules, as in the earlier releases.

Earlier run closure_3_1
-----------------------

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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
