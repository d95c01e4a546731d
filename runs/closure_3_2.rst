Closure run of release 3.2
==========================

Run closure_3_2: ``make signoff NUM_CORES=8`` in a fresh clone of commit f07b074, with ``build/`` linked to an
empty folder, in one uninterrupted run of 143 min 21 s (exit 0, 12:56 to 15:19 UTC). It built the layouts and
views of release 1.1, the ECO of release 1.2, the 150 MHz grade, the compact derivative, the two clock ECOs and the
three decap configurations in 19 minutes. Every earlier configuration's layout, netlist, sign-off configuration and
constraints equalled release 3.1's closure run (``runs/closure_3_1.sha256``), so it ran the sign-off of the three
decap configurations alone, side by side with 4 threads each (39, 49 and 50 minutes), and then ``make -k checks`` on all
nine layouts (74 minutes, beside the release runs below). The release bars of the three decap configurations then ran on the same build
(``make decap-release``, ``make g150-decap-release`` and ``make compact-decap-release``
with ``NUM_CORES=4``, side by side, 26 to 33 minutes). Commits after f07b074 change documents only. Continuous integration (``.ci/run`` in a fresh clone
with an empty HOME) at f07b074: 15 passed, 0 failed, in 10 min 27 s.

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
     - release 3.1's closure run
   * - Release 1.2 ECO reference synthesis, ECO DEF
     - 966185d3496693c5, d48587207f5b6d2e
     - release 3.1's closure run
   * - 150 MHz grade synthesized netlist, routed DEF, final netlist
     - e0b38da39e026272, d9834107fe58f076, 85eaf6bd4a614bb4
     - release 3.1's closure run
   * - Compact derivative routed DEF, final netlist, LEF
     - 09bc9524a91da307, b88fa56776bb87fb, fb4d21dc635b1b70
     - release 3.1's closure run
   * - 115 MHz clock ECO routed DEF, final netlist, LEF
     - 8f545776d3bf3504, f48cef0fb0d810fb, e2278dc77f0560c0
     - release 3.1's closure run
   * - 150 MHz clock ECO routed DEF, final netlist, LEF
     - c94de798cc674605, 01a8b914d61e3163, 83f8337516480a62
     - release 3.1's closure run
   * - 115 MHz decap routed DEF, hand-off netlist, LEF
     - 958354ec3d0de973, b3ef07e44d4c490e, e2278dc77f0560c0
     - runs decap_stage and decap_record; LEF the 115 MHz clock ECO's
   * - 150 MHz decap routed DEF, hand-off netlist, LEF
     - 0c465ea25c301821, 386d39c6489b0053, 83f8337516480a62
     - runs decap_stage and decap_record; LEF the 150 MHz clock ECO's
   * - Compact decap routed DEF, hand-off netlist, LEF
     - 255366a4e1df6ad0, 967af1a343a25562, fb4d21dc635b1b70
     - runs decap_stage and decap_record; LEF the compact derivative's

Every layout of releases 1.1 to 3.1 has the hashes of release 3.1's closure run, through the fill step that the
timing and clock ECO stages now share with the decap stage. The compact derivative's route stage gave release
3.0's layout this time too; it gives one of two layouts from the same database (run record Repeats of the compact
derivative's route stage). ``make signoff`` printed for each earlier configuration::

   mineola_dec: layout and sign-off inputs equal release 3.1's closure run, not run again
   mineola_dec_eco: layout and sign-off inputs equal release 3.1's closure run, not run again
   mineola_dec_150: layout and sign-off inputs equal release 3.1's closure run, not run again
   mineola_dec_compact: layout and sign-off inputs equal release 3.1's closure run, not run again
   mineola_dec_clock_eco: layout and sign-off inputs equal release 3.1's closure run, not run again
   mineola_dec_150_clock_eco: layout and sign-off inputs equal release 3.1's closure run, not run again

Results
-------

The three sign-off runs, side by side::

   mineola_dec_decap: SIGNOFF PASS mineola_dec_decap: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_150_decap: SIGNOFF PASS mineola_dec_150_decap: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_compact_decap: SIGNOFF PASS mineola_dec_compact_decap: 31 passed; not applicable: rebuilt, levels, faults

In each the record check found every main figure within 2% of ``runs/signoff.csv`` (22 items), and the frozen check
and targets passed::

   PASS  frozen       17 of 17 items passed, 383 s       (mineola_dec_compact_decap)
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

The whole run of the compact decap configuration, check by check (``build/signoff/mineola_dec_compact_decap.log``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  placement    3 of 3 items passed, 80 s
   PASS  bench        13 of 13 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  crossings    7 of 7 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  grid         7 of 7 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 284 s
   PASS  parasitics   3 of 3 items passed, 285 s
   PASS  corners      12 of 12 items passed, 287 s
   PASS  slack        42 of 42 items passed, 300 s
   PASS  frozen       17 of 17 items passed, 383 s
   PASS  routing      6 of 6 items passed, 603 s
   PASS  lvs          12 of 12 items passed, 634 s
   PASS  exceptions   3 of 3 items passed, 744 s
   PASS  clocks       16 of 16 items passed, 745 s
   PASS  constrained  19 of 19 items passed, 745 s
   PASS  sdc          23 of 23 items passed, 746 s
   PASS  power        4 of 4 items passed, 917 s
   PASS  rtl          6 of 6 items passed, 918 s
   PASS  macros       15 of 15 items passed, 1246 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  gatesim      18 of 18 items passed, 1953 s
   PASS  drc          3 of 3 items passed, 2164 s
   PASS  mutants      2 of 2 items passed, 2342 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off, run closure_3_2)
     - 115 MHz decap
     - 150 MHz decap
     - compact decap
   * - Setup, slow, func; hold, fast
     - +2.076 ns; +0.039 ns
     - +0.180 ns; +0.080 ns
     - +1.768 ns; +0.063 ns
   * - Power, typical, workload
     - 27.48 mW
     - 35.69 mW
     - 27.27 mW
   * - Static IR drop, worst rail
     - 0.048%
     - 0.059%
     - 0.054%
   * - Cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 0
     - 0, 0, 0, 0; 0
     - 0, 0, 0, 0; 0
   * - LVS
     - 133,527 instances, 36,809 nets, 322 ports
     - 133,069 instances, 37,091 nets, 322 ports
     - 84,096 instances, 36,358 nets, 322 ports

Own checks
----------

``make -k checks`` passed on all nine layouts, bad-input targets included, and ``make signoff`` ended with exit 0.
The grid current check of the six earlier configurations printed, for each, that it was not run::

   check-current: NOT RUN for mineola_dec, whose sign-off this run did not repeat; its grid current stands from release 3.1's closure run

The checks of the decap configurations, from the run's log::

   clock (slow, func): tree slew PASS, 13503 pins of 2237 clock nets within 150.0 ps, worst 131.4 ps at clkbuf_leaf_5_u_keyeq__00391_/A
   clock (slow, func): tree slew PASS, 13503 pins of 2237 clock nets within 150.0 ps, worst 141.2 ps at clkbuf_leaf_5_u_keyeq__00391_/A
   current: 1310641 segments of VDD VSS, worst wire 15.7% of its limit (0.04385 mA of 0.28 mA at VSS Metal1 (893.89, 574.917), 0.28 um wide), worst via 1.3% ...: pass
   decap: PASS, decap capacitance 2.203 nF is 13.31 times the switched capacitance of 165.6 pF, target 5 (charge estimate)
   LEF of build/decap equals its start's (build/clock_eco)
   decap: PASS, decap capacitance 2.165 nF is 13.13 times the switched capacitance of 164.9 pF, target 5 (charge estimate)
   LEF of build/g150_decap equals its start's (build/g150_clock_eco)
   decap: PASS, decap capacitance 0.865 nF is 5.26 times the switched capacitance of 164.5 pF, target 5 (charge estimate)
   LEF of build/compact_decap equals its start's (build/compact)
   decap: FAIL, decap capacitance 0.000 nF is 0.00 times the switched capacitance of 165.6 pF, target 5 (charge estimate)
   decap bad: pass, the check failed on release 3.1's layout, which holds no decaps

Every clock check of the three passed on both extractions at both corners in both modes (worst tree pin at the slow
corner 131.4, 131.4 and 125.2 ps on the router's extraction, 141.2, 139.1 and 135.9 ps on the views' SPEF), with
the floorplan check of the routed layout, the views check, fanout (15, 15 and 14 loads), TopMetal2, four-state
start-up, scan shift and capture, and ``make decap-capacitance``.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS mineola_dec_decap: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mineola_dec_150_decap: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mineola_dec_compact_decap: 31 passed; not applicable: rebuilt, levels, faults

Run time
--------

``make signoff`` ended in 2 h 23 min: layouts 19 minutes, the three sign-off runs 50 minutes, the own checks 74
minutes. Running all nine sign-off runs (``make signoff-all``) adds two batches of three, about 100 minutes by the
batches of release 3.1's closure run, and would have taken about four hours in all, so ``make signoff`` runs only
the sign-off of what changed.
