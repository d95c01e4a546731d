Second closure run of release 3.3
=================================

Run closure_3_3b: ``make signoff NUM_CORES=8`` in a fresh clone of commit 60dabe8, with ``build/`` linked to an
empty folder, in one uninterrupted run of 2 h 45 min 46 s (exit 0, 06:12 to 08:58 UTC). Commit 60dabe8 gives the
crossing row of the BIST's levels in the three ECO configurations' common sign-off part the register interface's
rule, in place of the first mend's rule that the record runs and closure_3_3 read (run record BIST status ECO of
release 3.3, section Sign-off after the crossing row's reason); nothing else that a layout or a sign-off reads
changed. The run built the layouts and views of release 1.1, the ECO of release 1.2, the 150 MHz grade, the compact
derivative, the two clock ECOs, the three decap configurations and their three ECOs of release 3.3 in 20 minutes.
Every earlier configuration's layout, netlist, sign-off configuration and constraints equalled release 3.2's
closure run (``runs/closure_3_2.sha256``), so it ran the sign-off of the three ECO configurations alone, side by
side with 4 threads each (39 to 51 minutes), and then ``make -k checks`` on all twelve layouts (95 minutes). The
release bars of the three ECO configurations then ran on the same build (``make status-release``, ``make
g150-status-release`` and ``make compact-status-release`` with ``NUM_CORES=4``, side by side, beside the checks).
Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) at 60dabe8: 18 passed, 0 failed, in 15 min
26 s.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - File
     - SHA-256 (first 16 digits)
     - Equal to
   * - Releases 1.1 to 3.2, every layout, netlist, sign-off configuration and constraint file that their sign-off
       reads
     - as in ``runs/closure_3_2.sha256``
     - release 3.2's closure run
   * - 115 MHz ECO routed DEF, hand-off netlist, LEF
     - 62a0c0ee8733418a, 0cefc58067f3122f, e2278dc77f0560c0
     - runs status_record and closure_3_3
   * - 150 MHz ECO routed DEF, hand-off netlist, LEF
     - 4825d4518fde8d67, 59dee5403156d36b, 83f8337516480a62
     - runs status_record and closure_3_3
   * - Compact ECO routed DEF, hand-off netlist, LEF
     - 392dc2053598dd21, f5a058d43ae83edd, fb4d21dc635b1b70
     - runs status_record and closure_3_3
   * - Synthesized reference of the patched RTL at 115 MHz and at 6.667 ns
     - 014fe4a5ee224ead, b1e00471869ae536
     - runs status_record and closure_3_3
   * - Common sign-off part of the three ECO configurations
     - fe1eacae1adf7a4a
     - run status_resign

``make signoff`` printed for each earlier configuration::

   mineola_dec: layout and sign-off inputs equal release 3.2's closure run, not run again
   mineola_dec_eco: layout and sign-off inputs equal release 3.2's closure run, not run again
   mineola_dec_150: layout and sign-off inputs equal release 3.2's closure run, not run again
   mineola_dec_compact: layout and sign-off inputs equal release 3.2's closure run, not run again
   mineola_dec_clock_eco: layout and sign-off inputs equal release 3.2's closure run, not run again
   mineola_dec_150_clock_eco: layout and sign-off inputs equal release 3.2's closure run, not run again
   mineola_dec_decap: layout and sign-off inputs equal release 3.2's closure run, not run again
   mineola_dec_150_decap: layout and sign-off inputs equal release 3.2's closure run, not run again
   mineola_dec_compact_decap: layout and sign-off inputs equal release 3.2's closure run, not run again

Results
-------

The three sign-off runs, side by side::

   mineola_dec_status: SIGNOFF PASS mineola_dec_status: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_150_status: SIGNOFF PASS mineola_dec_150_status: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_compact_status: SIGNOFF PASS mineola_dec_compact_status: 31 passed; not applicable: rebuilt, levels, faults

In each the crossing check passed with the corrected row (8 of 8 items, 9 crossings of the BIST's levels), the
record check found every main figure within 2% of ``runs/signoff.csv`` (22 items), and the frozen check and goals
passed::

   PASS  crossings    8 of 8 items passed, 91 s        (mineola_dec_compact_status)
   PASS  frozen       7 of 7 items passed, 233 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off, run closure_3_3b)
     - 115 MHz
     - 150 MHz
     - compact
   * - Setup, slow, func (shift); hold, fast
     - +2.076 ns (+2.798 ns); +0.039 ns
     - +0.180 ns (+1.175 ns); +0.080 ns
     - +1.768 ns (+2.682 ns); +0.063 ns
   * - Power, typical, workload
     - 27.53 mW
     - 35.74 mW
     - 27.32 mW
   * - Static IR drop, worst rail
     - 0.048%
     - 0.059%
     - 0.054%
   * - Cells added, removed, resized, moved; nets routed again
     - 45, 0, 0, 0; 121
     - 46, 0, 0, 0; 85
     - 45, 0, 0, 0; 91
   * - LVS
     - 133,423 instances, 36,854 nets, 322 ports
     - 132,979 instances, 37,137 nets, 322 ports
     - 84,012 instances, 36,403 nets, 322 ports

Own checks
----------

``make -k checks`` passed on all twelve layouts, bad-input targets included, and ``make signoff`` ended with exit
0. The grid current check of the nine earlier configurations printed, for each, that it was not run::

   check-current: NOT RUN for mineola_dec_150_decap, whose sign-off this run did not repeat; its grid current stands from release 3.2's closure run

The checks of the three ECO configurations, from the run's log::

   scan shift: 8 chains of 1128 to 1139 flops, 9035 in all, at 25 MHz: pass
   current: 1309909 segments of VDD VSS, worst wire 15.7% of its limit (0.04385 mA of 0.28 mA at VSS Metal1 (893.89, 574.917), 0.28 um wide), worst via 1.3% ...: pass
   decap: PASS, decap capacitance 2.200 nF is 13.26 times the switched capacitance of 165.9 pF, target 5 (charge estimate)
   LEF of build/status equals its start's (build/decap)
   decap: PASS, decap capacitance 2.160 nF is 13.08 times the switched capacitance of 165.1 pF, target 5 (charge estimate)
   LEF of build/g150_status equals its start's (build/g150_decap)
   decap: PASS, decap capacitance 0.861 nF is 5.22 times the switched capacitance of 164.8 pF, target 5 (charge estimate)
   LEF of build/compact_status equals its start's (build/compact_decap)

Every clock check of the three passed on both extractions at both corners in both modes (worst tree pin at the slow
corner 131.4, 131.4 and 144.3 ps on the router's extraction, 141.2, 139.1 and 145.7 ps on the views' SPEF), with
the floorplan check of the routed layout, the views check, fanout, grid current (15.7%, 36.0% and 16.4% of the
limit), TopMetal2, four-state start-up, scan shift and capture, and the margins tables against the decap starts.
The register-interface bench of the patched copy and its bad case run in continuous integration, not in ``make
signoff``.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS mineola_dec_status: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mineola_dec_150_status: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mineola_dec_compact_status: 31 passed; not applicable: rebuilt, levels, faults

The three ran side by side with 4 threads each, beside the own checks, in 23 to 33 minutes.

Run time
--------

``make signoff`` ended in 2 h 45 min: layouts 20 minutes, the three sign-off runs 51 minutes, the own checks 95
minutes. Continuous integration ran beside its layouts and sign-off runs, and the release bars beside its checks.
``make signoff-all`` would add three batches of three sign-off runs, about two and a half hours more.