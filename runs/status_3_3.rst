BIST status ECO of release 3.3
==============================

Release 3.3 mends the register interface's view of the BIST's levels by a functional ECO of the three decap
layouts (mineola-dec specification, section BIST status crossing). The runs below took it from the first mend to
the record runs, and the sign-off runs after the crossing row's reason was corrected, in ``build/`` of the working
checkout at commits 62746d0 to 60dabe8.

Fault
-----

bist_done and the fail bit of a run's last read change at one core edge, and each crosses to hclk through its own
two-flop synchronizer. With each crossing path bounded only to one core period, the two bits can be sampled one
hclk cycle apart, and a BIST_RESULT read can return 0x100 for a run whose last read failed in u_err_buf1. RTL
simulation does not show it, because the synchronizers have no delay. The register-interface bench's BIST status
test, run under a crossing model that delays each synchronized bit on its own by up to one core period, shows it
on the unpatched register interface. In the first crossing seed 50 hclk samples showed bist_done without the
failures of the run that ended, and 134 and 178 showed BIST_RUNNING and BIST_DONE both set or both clear (run
status_eco, ``make status-unit-bad``)::

   ERROR 39660000: hclk cycle: BIST_RESULT 0x100, final result 0x42 of the single run that ended last
   ERROR 361531000: BIST status: 50 torn BIST_RESULT (18 in or after a second run), 134 STATUS with both bits, 178 with neither, 0 late views

First mend
----------

The first mend compared BIST_RUNNING and BIST_DONE over two hclk samples and held bist_fail while BIST_DONE was
shown. The bench failed it in all four crossing runs, 8 to 28 torn BIST_RESULT samples a seed. A request or a
core reset 3 to 4 core cycles after a run's end let two samples agree on BIST_DONE high while the second already
held the request's clear of bist_fail::

   19069150 core: run 1 done 1 fail 40         (end)
   19103950 core: run 0 done 0 fail 00         (request, 4 core cycles later)
   19130000 hclk: sync run 0 done 1 fail 40
   19150000 hclk: sync run 0 done 1 fail 00
   19170000 hclk: seen run 0 done 1 fail 00, BIST_RESULT 0x100

A double request, whose second run sets its failures while bist_done is high, also failed: the held bist_fail
kept them from BIST_RESULT ("end of a second run: STATUS 11 BIST_RESULT 0x146, expected 11 at least 0x14e").
These are cases S1 and S2 of the design review. The mend that stands compares all nine levels over two samples
and takes them together. The bench passes on it in all nine runs (five without delays, four with the crossing
model) and fails on the unpatched register interface in all nine (``make status-unit`` and ``make
status-unit-bad``).

ECO stage
---------

The stage (``flow/eco_bist_status.tcl``) took about 20 s a layout at 8 threads, its detailed route included. Its
development runs, each judged by the stage's own checks and by sign-off's frozen, equivalence, crossing, slack,
electrical, clock and corner checks (``--only``, about 4 minutes):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen
     - Change
   * - The compact layout's synchronizer hangs on leaves of two parent nets, and its reset nets near the
       synchronizer had no load to spare
     - The new leaf buffer copies the done bit's leaf buffer onto that buffer's parent, and a pin whose nearest
       net with a spare load is over 100 um away gets a new buffer beside it
   * - Sign-off's netlist reader stopped: a new cell and a new net had the same name
     - New gates are named ``..._cell``
   * - The 150 MHz layout put a buffer into a new flop's clock path, by the reset and scan enable rule
     - The clock takes only leaves or a new leaf buffer, never a buffer of its own
   * - With 18 new flops the leaves near the synchronizer lacked loads to spare; clock nets rerouted to take new
       flops used TopMetal1 and Metal5, which the frozen check held
     - Leaves of drive 8 (or the done bit's, where smaller) are taken within 100 um, then a new leaf buffer,
       then leaves within 200 um; the frozen check keeps ports, pins, order, outline, placement and clock tree,
       and not the layers. The LEF still equals the start's.
   * - Worst hold became the new chain's last link (+0.036 ns at 115 MHz and at 150 MHz, fast corner): new flops
       on leaves next to the root (0.61 ns) fed the flop behind a clock gate (0.80 ns) that followed the
       synchronizer
     - The chain runs through the deepest leaves first, and its last link passes an sg13g2_dlygate4sd1_1. Worst
       hold returned to the decap layouts' +0.039, +0.080 and +0.063 ns.
   * - In the first record runs sign-off's extraction found no or partial parasitics on 76 nets: the new names
       with brackets were not escaped as the netlist's are, so the DEF named their pins apart from the netlist
     - Bus-bit names are written escaped (``bist_status_q\[2\]``); the record runs were stopped and started again

Per layout the stage added 18 flops, 22 gates, one delay cell, one leaf buffer and three or four buffers for
reset and scan enable, moved the 10 read-mux pins to the view, routed 80, 70 and 71 nets again (115 MHz, 150 MHz,
compact), and reported 0 router DRC and 0 antenna violations. Chain 7 grew from 1,122 to 1,140 cells, and decap
and fill took the start's fill sites less the new cells' (855, 871 and 847 sites).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage figure
     - 115 MHz
     - 150 MHz
     - compact
   * - New flops by leaf
     - 3 on the new leaf, 15 on 7 leaves
     - 8 on the new leaf, 10 on 3 leaves
     - 8 on the new leaf, 10 on 4 leaves
   * - Leaf buffer, reset and scan enable buffers
     - sg13g2_buf_8; 1 and 2
     - sg13g2_buf_16; 2 and 2
     - sg13g2_buf_2; 3 and 0
   * - decap_8 and decap_4 after the stage (before)
     - 51,142 and 21,467 (51,198 and 21,533)
     - 50,097 and 21,307 (50,221 and 21,339)
     - 17,516 and 13,338 (17,625 and 13,363)

Record runs
-----------

Run status_record: whole sign-off runs of the three configurations with ``--record``, side by side with 4 threads
each, on the files of commit 377e55f, in 36 to 48 minutes. Each gave SIGNOFF PASS with 30
checks passed and record written (20 figures each), and 85e3dc5 commits the rows::

   SIGNOFF PASS mineola_dec_status: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mineola_dec_150_status: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mineola_dec_compact_status: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off figure (decap start in brackets)
     - 115 MHz
     - 150 MHz
     - compact
   * - Cells added, removed, resized, moved; nets routed again (goals 50, 0, 0, 0; 150)
     - 45, 0, 0, 0; 121
     - 46, 0, 0, 0; 85
     - 45, 0, 0, 0; 91
   * - Setup slow func, shift
     - +2.076, +2.798 ns (as the start)
     - +0.180, +1.175 ns (as the start)
     - +1.768, +2.682 ns (as the start)
   * - Hold slow / typical / fast
     - +0.165 / +0.099 / +0.039 ns (as the start)
     - +0.307 / +0.167 / +0.080 ns (as the start)
     - +0.225 / +0.123 / +0.063 ns (as the start)
   * - Power, typical, workload
     - 27.53 mW (27.48)
     - 35.74 mW (35.69)
     - 27.32 mW (27.27)
   * - Static IR drop
     - 0.048% (0.048%)
     - 0.059% (0.059%)
     - 0.054% (0.054%)
   * - hclk register arrival, farthest from the mean (slow)
     - 0.285 ns, a new flop (limit 0.6)
     - 0.277 ns, a new flop
     - 0.079 ns
   * - Clock slew at register pins, typical
     - 83 ps
     - 82 ps
     - 94 ps, a new flop
   * - Synthesized cells
     - 28,046 (28,015)
     - 28,081 (28,012)
     - 28,046 (28,015)
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.4%
     - 99.7%, 99.4%
     - 99.7%, 99.4%
   * - DRC (862 rules), LVS, equivalence, crossings
     - 0, clean, passed, passed
     - 0, clean, passed, passed
     - 0, clean, passed, passed

The hclk registers' spread grew because new flops hang on leaves next to the root, whose clock arrives up to
0.28 ns before the hclk mean at the slow corner. Every path between them and the other hclk registers is timed
by sign-off and met. In the compact layout the clock check on the flow's extraction found the worst clock-tree pin
at 144.3 ps (145.7 ps on the views' SPEF), against 125.2 and 135.9 ps in the decap layout, on the done bit's
leaf, an sg13g2_buf_2 that now drives 8 registers; the limit is 150 ps.

Sign-off's whole runs give +1.175 ns of setup in shift at the slow corner for the 150 MHz layouts, as in the
150 MHz clock ECO's record run. A run of the slack check alone (``--only slack``) gives +1.238 ns on the same
layouts (mineola_dec_150_clock_eco, mineola_dec_150_decap and mineola_dec_150_status), the figure that the README
gave for mineola_dec_150_decap; the path is the same in both (core_rst_n to the ciphertext buffer's write gate).

The own checks of the three ECO layouts (``make checks-status``, ``make checks-g150-status`` and ``make
checks-compact-status``) passed in the same build: scan shift through chains of 1,128 to 1,139 flops (1,140
cells with the lockup latch), scan capture, four-state start-up, fanout (15, 15 and 14 loads), the floorplan and
views checks, TopMetal2, grid current (worst wire 15.7%, 36.0% and 16.4% of its limit), the LEF equal to the decap
start's byte for byte, and the capacitance check:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Capacitance check
     - 115 MHz
     - 150 MHz
     - compact
   * - Decap capacitance, switched capacitance (decap start)
     - 2.200 nF, 165.9 pF (2.203 nF, 165.6 pF)
     - 2.160 nF, 165.1 pF (2.165 nF, 164.9 pF)
     - 0.861 nF, 164.8 pF (0.865 nF, 164.5 pF)
   * - Ratio (at least 5)
     - 13.26 (13.31)
     - 13.08 (13.13)
     - 5.22 (5.26)
   * - Tiles in the rows under twice their own
     - 2 (1)
     - 0 (0)
     - 26 (26)

At 115 MHz the new tile under twice its own is the ECO's, x 1,700 to 1,800 um and y 1,000 to 1,100 um, with 1.53
times its switched capacitance, since the new cells took sites of its decaps. No run on silicon or with the
layout's own crossing delays shows the tear or its absence.

Sign-off after the crossing row's reason
----------------------------------------

The record runs read a crossing row for the BIST's levels whose reason ended with the first mend's rule (bist_fail
taken only while the view's bist_done is low or falls, and held while it is high), which the RTL and the layouts do
not have. Commit 60dabe8 gives the row the register interface's rule (one hclk sample of all nine levels, taken
into the view only when two samples in a row agree) and changes nothing else that sign-off reads; the common
sign-off part's SHA-256 begins fe1eacae1adf7a4a.

Run status_resign: whole sign-off runs of the three configurations, without ``--record``, side by side with 4
threads each, on the files of commit 60dabe8, in 40, 40 and 30 minutes. The routed DEFs that sign-off read are
those of the record runs (62a0c0ee8733418a, 4825d4518fde8d67 and 392dc2053598dd21 in each report's input list).
Each gave SIGNOFF PASS with 31 checks passed, and the record check found every main figure within 2% of the rows
of run status_record::

   SIGNOFF PASS mineola_dec_status: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mineola_dec_150_status: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mineola_dec_compact_status: 31 passed; not applicable: rebuilt, levels, faults
   PASS  crossings    8 of 8 items passed, 85 s        (mineola_dec_status; 147 crossings, 9 of the BIST's levels)
   PASS  record       22 of 22 items passed, 0 s

Every figure of the table above is the same in these runs: setup +2.076, +0.180 and +1.768 ns in func (+2.798,
+1.175 and +2.682 ns in shift), hold +0.039, +0.080 and +0.063 ns at the fast corner, 27.53, 35.74 and 27.32 mW,
IR drop 0.048%, 0.059% and 0.054%, 45, 46 and 45 cells added with none removed, resized or moved.
