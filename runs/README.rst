Runs
====

Each row is one run of the flow or of sign-off. WNS and TNS are setup at the slow corner in func mode, hold is
the worst hold slack of the corners that the run timed, and overflow is the global router's. Slack before the
clock tree is with ideal clocks. The records below the table give the runs that decided something.

The RTL of release 1.0 was frozen at commit e70b3ed, the RTL of the second whole sign-off run. The RTL of
release 1.1 is frozen at commit 830893a, after the clock gating that the power breakdown of release 1.0 called
for (runs power_1_0 and power_1_1). Release 1.2 keeps that RTL and layout and changes them by an ECO, whose RTL
change is a patch in ``eco/`` (run eco_1_2). Later RTL changes need a reason from a report, a review or a failing
test.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 10 12 12 8 14

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2, cells and macros)
   * - synth_first
     - 33d1896
     - synthesis
     - -0.418
     - -3.345
     -
     -
     -
     - 1,369,768
   * - layout_first
     - development netlist
     - detailed route
     - -0.415 placed, +1.68 routed
     - -8.3 placed, 0 routed
     - +0.076 fast
     - 0
     - 0 router
     - 58% of the core
   * - flow_63f5c4f
     - 63f5c4f
     - GDS and views
     - +0.844 placed, +1.430 routed
     - 0
     - +0.051 fast (flow), -0.994 shift (sign-off)
     - 1 track on 1 edge
     - 0 router
     - 1,571,078 (60%)
   * - signoff_first
     - 63f5c4f
     - whole sign-off
     - +1.470
     - 0
     - +0.030 func fast, -0.994 shift slow
     - 0
     - 0 router, 0 KLayout
     - 1,579,331 (60%)
   * - signoff_second
     - e70b3ed
     - whole sign-off
     - +1.217 placed, +1.754 signed off
     - 0
     - +0.059 fast, both modes
     - 9 tracks on 9 edges, all with free tracks
     - 0 router, 0 KLayout
     - 1,576,555 (60%)

   * - signoff_clean
     - e70b3ed
     - make signoff from a clean clone
     - +1.754
     - 0
     - +0.059 fast, both modes
     - 9 tracks on 9 edges, all with free tracks
     - 0 router, 0 KLayout
     - 1,576,555 (60%)
   * - mutants_patience
     - e70b3ed
     - sign-off's mutant check alone, with patience = 8 in a scratch copy of the configuration. 25 of 30
       caught, the same five survivors, and the set-aside analysis of 25 and 26 still stopped at the prover's
       CPU limit of 17 s.
     -
     -
     -
     -
     -
     -
   * - closure
     - e70b3ed
     - make signoff from a clean clone of 0259ff6, then a release run
     - +1.754
     - 0
     - +0.059 fast, both modes
     - 9 tracks on 9 edges, all with free tracks
     - 0 router, 0 KLayout
     - 1,576,555 (60%)
   * - power_1_0
     - e70b3ed
     - ``make power`` on the final layout of the closure run. 46.17 mW at the typical corner over the workload
       run, against sign-off's 46.19 mW, 72% of it in clock pins and clock trees.
     -
     -
     -
     -
     -
     -
   * - views_rcx
     - e70b3ed
     - hand-off views and views check on the layout of release 1.0, with the SPEF from OpenRCX
     -
     -
     -
     -
     -
     -
   * - gating_trial
     - e70b3ed
     - synthesis clock gating alone, layout to sign-off's timing and power checks; 40.02 mW
     - +1.855
     - 0
     - +0.056 fast
     -
     - 0 router
     - 28,919 cells after synthesis
   * - layout_1_1_first
     - eecb53c
     - whole sign-off on the first layout with all the clock gating; 27.14 mW. Failed crossings (a chain
       through a synchronizer into the lockup latch), electrical (95.8 fF on a ciphertext buffer output) and
       the mutant check's run without mutants
     - +1.187
     - 0
     - +0.052 fast
     - 0
     - 0 router, 0 KLayout
     - 1,549,033 (59%)
   * - closure_1_1
     - 830893a
     - make signoff from a clean clone of 8f5912e, SIGNOFF PASS; then a release run, SIGNOFF PASS
     - +2.008
     - 0
     - +0.060 fast, both modes
     - 0
     - 0 router, 0 KLayout
     - 1,549,185 (59%)
   * - eco_1_2_first
     - 830893a and ``eco/test_enable.patch``
     - ECO stage on the routed layout of release 1.1, whole sign-off of the ECO configuration at commit baf6433.
       Every check passed but record, which had no rows for the configuration yet
     - +2.008
     - 0
     - +0.060 fast, both modes
     - 0 (2 nets routed again)
     - 0 router, 0 KLayout
     - 1,549,185 (59%)
   * - closure_1_2
     - 830893a and ``eco/test_enable.patch``
     - make signoff from a clean clone of 69cfb9c: release 1.1 and the ECO, SIGNOFF PASS for both; then a
       release run of the ECO, SIGNOFF PASS
     - +2.008
     - 0
     - +0.060 fast, both modes
     - 0 (2 nets routed again)
     - 0 router, 0 KLayout
     - 1,549,185 (59%)
   * - g150_study
     - 830893a and ``eco/test_enable.patch``
     - no layout: the routed layout of release 1.2 timed at 6.667 ns with the sign-off constraints and
       parasitics of closure_1_2, by path class. 64 key bank reads fail, every other class passes
     - -0.025
     - -1.067
     - +0.060 fast, both modes
     - 0 (release 1.2)
     - 0 router, 0 KLayout (release 1.2)
     - 1,549,185 (59%)
   * - g150_first
     - 830893a and ``eco/test_enable.patch`` (built from release 1.1's netlist by mistake)
     - whole sign-off of the grade's first layout, SRAM clock lead 1.1 ns, timing ECO round. 27 passed; power,
       IR and goals could not run on the shared workload name, and the record had no row
     - +0.142
     - 0
     - +0.100 fast, both modes
     - 0 (14 nets routed again by the ECO)
     - 0 router, 0 KLayout
     - 1,550,740 (59%)
   * - g150_clock
     - 830893a and ``eco/test_enable.patch``
     - grade's netlist, taps early enough and clock tuning in the ECO stage; sign-off timing only. The pins had
       moved (found in the next run)
     - +0.061
     - 0
     - +0.100 fast, both modes
     - 0 (85 nets routed again by the ECO)
     - 0 router
     - not measured
   * - g150_signoff
     - 830893a and ``eco/test_enable.patch``
     - pins copied from release 1.2, ECO rounds on its own extraction; whole sign-off with ``--record`` at commit
       dd2f816, SIGNOFF PASS (record committed in 3e833b9), and every own check of the grade
     - +0.091
     - 0
     - +0.080 fast, both modes
     - 0 (74 nets routed again by the ECO)
     - 0 router, 0 KLayout
     - 1,554,648 (59%)
   * - closure_2_0
     - 830893a and ``eco/test_enable.patch``
     - make signoff from a clean clone of db98735: releases 1.1 and 1.2 with the hashes of their closure runs and
       the 150 MHz grade with those of g150_signoff, SIGNOFF PASS for all three and every own check; then a
       release run of the grade, SIGNOFF PASS
     - +0.091 (grade)
     - 0
     - +0.080 fast (grade)
     - 0
     - 0 router, 0 KLayout
     - 1,554,648 (59%, grade)
   * - compact_first
     - 830893a and ``eco/test_enable.patch``
     - the compact derivative at e68fef2 in release 1.2's arrangement, to the global route after the clock tree
     - +1.604 (global route)
     - 0
     - +0.093
     - 205 after the first placement, 661 after the tree
     - (not routed)
     - (not routed)
   * - compact_shift
     - 830893a and ``eco/test_enable.patch``
     - ciphertext buffer 100 um east and mirrored; routed, ECO rounds that did not end, then a sign-off of slack,
       electrical, clocks and frozen that failed on 2.527 ns of slew into the scan enable's inverter tree
     - +1.165
     - 0
     - +0.089 fast
     - 35 after the first placement, 22 after the tree
     - 0 router
     - (not recorded)
   * - compact_clock
     - 830893a and ``eco/test_enable.patch``
     - eight clock tree variants routed at 0e77da2 to e2ec53b (t1, t3, d1, d2, o1, o2, e1, e2), judged by the
       clock check's tree slew; o2 chose the buffer's pins south
     - +1.05 to +1.82
     - 0
     - +0.057 to +0.100
     - 34 to 344 after the tree
     - 0 router
     - (not signed off)
   * - compact_signoff
     - 830893a and ``eco/test_enable.patch``
     - layout of e2ec53b; whole sign-off, SIGNOFF FAIL on the missing record row alone (30 passed); again with
       ``--record`` at 7bd30a9, same layout, SIGNOFF PASS (record committed in af129db); every own check
     - +1.768
     - 0
     - +0.063 fast, both modes
     - 34 after the first placement, 40 after the tree
     - 0 router, 0 KLayout
     - 1,548,585 (74.9%)
   * - closure_3_0
     - 830893a and ``eco/test_enable.patch``
     - make signoff from a clean clone of af129db: releases 1.1 and 1.2 and the 150 MHz grade with the hashes of
       their closure runs, the derivative with those of compact_signoff, SIGNOFF PASS for all four side by side
       and every own check; then a release run of the derivative, SIGNOFF PASS
     - +1.768 (derivative)
     - 0
     - +0.063 fast (derivative)
     - 0
     - 0 router, 0 KLayout
     - 1,548,585 (74.9%, derivative)
   * - clock_eco_115_trial
     - 4bedb3f (RTL 830893a and ``eco/test_enable.patch``)
     - clock ECO of release 3.1 at 115 MHz on the routed layout of release 1.2, first round legalized without
       routing: 7 cells added, 1 removed, 6 resized, 0 moved, 29 nets to route
     -
     -
     -
     -
     -
     -
   * - clock_eco_115
     - 4bedb3f (RTL 830893a and ``eco/test_enable.patch``)
     - clock ECO stage in three routed rounds (16 cells added, 1 removed, 6 resized, 0 moved), views, clock check
       on both extractions (worst tree pin 131.3 ps flow, 141.2 ps sign-off's) and margins; whole sign-off run
       clock_eco_115_signoff: 30 checks passed, record missing, then written by clock_eco_115_record (frozen
       and targets passed)
     - +2.076
     - 0
     - +0.039 fast, both modes
     - 9 tracks on 9 edges in round 2, all with free tracks (29, 16 and 8 nets routed again by the ECO)
     - 0 router, 0 KLayout
     - 1,549,641 (59%)
   * - clock_eco_150_trial
     - 4bedb3f (RTL 830893a and ``eco/test_enable.patch``)
     - clock ECO of release 3.1 at 150 MHz on the routed layout of release 2.0, first round legalized without
       routing: 7 cells added, 3 removed, 9 resized, 0 moved, 32 nets to route
     -
     -
     -
     -
     -
     -
   * - clock_eco_150
     - 4bedb3f (RTL 830893a and ``eco/test_enable.patch``)
     - clock ECO stage in six routed rounds (14 cells added, 6 removed, 10 resized, 0 moved), views, clock check
       and margins. sram_clock_buffer_4/A stays open at 162.7 ps flow, 158.1 ps sign-off's, and the clock check
       fails on it; whole sign-off run clock_eco_150_signoff: 30 checks passed, record missing, then written by
       clock_eco_150_record (frozen and targets passed); the configuration's first layout, replaced by
       clock_eco_150_closed
     - +0.206
     - 0
     - +0.058 fast, both modes
     - 0 (32, 4, 9, 7, 4 and 6 nets routed again by the ECO)
     - 0 router, 0 KLayout
     - 1,555,046 (59%)
   * - closure_3_1
     - d039976 (RTL 830893a and ``eco/test_enable.patch``)
     - make signoff from a clean clone of d039976: six layouts, releases 1.1, 1.2, 2.0 with the hashes of release
       3.0's closure, the derivative's netlist and LEF too (its DEF differs in one data net's wiring), both clock
       ECOs with the hashes of their sign-off runs; first batch SIGNOFF PASS for 1.1, 1.2 and 2.0; second batch
       stopped by a full disk and run again on the same build: SIGNOFF PASS for the derivative, and for both clock
       ECOs once their wire length was recorded (345c7f9), with --release too; the 150 MHz clock ECO's clock
       check fails on its one open pin
     - +2.076 (115 MHz clock ECO)
     - 0
     - +0.039 fast (115 MHz clock ECO)
     - 0
     - 0 router, 0 KLayout
     - as the configurations
   * - compact_route_repeat
     - 830893a and ``eco/test_enable.patch``
     - the derivative's stage outputs of release 3.0 and of closure_3_1 compared, and its route stage repeated
       seven times from the same database with eight threads: five gave release 3.0's routed layout, two the
       other
     -
     -
     -
     -
     - 0 router
     -
   * - clock_eco_150_repeater
     - 0bce801 (RTL 830893a and ``eco/test_enable.patch``)
     - 150 MHz clock ECO with repeaters but without the lead given back, four threads: rounds 1 to 4 as
       clock_eco_150_closed, then every repeater on key bank 1's clock wire under the lead floor;
       sram_clock_buffer_4/A left at 164.6 ps, listed open in its settings
     -
     -
     -
     -
     - 0 router
     -
   * - clock_eco_150_closed
     - 0bce801 (RTL 830893a and ``eco/test_enable.patch``)
     - 150 MHz clock ECO with repeaters and the lead given back, five routed rounds (19 cells added, 6 removed,
       10 resized, 0 moved), no pin over 150 ps (131.3 ps flow, 139.1 ps sign-off's); run
       clock_eco_150_closed_record: views, own checks, margins, LEF, and whole sign-off with ``--record``,
       SIGNOFF PASS (30 passed, record written in 6ca5075)
     - +0.180
     - 0
     - +0.080 fast, both modes
     - 0 (32, 4, 9, 9 and 12 nets routed again by the ECO)
     - 0 router, 0 KLayout
     - 1,555,142 (59%)
   * - closure_3_1_clean
     - 6ca5075 (RTL 830893a and ``eco/test_enable.patch``)
     - make signoff from a clean clone of 6ca5075, uninterrupted, 174 min 52 s: six layouts, releases 1.1, 1.2,
       2.0 and 3.0 with the hashes of release 3.0's closure, both clock ECOs with those of their record runs;
       SIGNOFF PASS for all six in two batches of three; every own check passed; release bars of both clock
       ECOs SIGNOFF PASS
     - +0.180 (150 MHz clock ECO)
     - 0
     - +0.039 fast (115 MHz clock ECO)
     - 0
     - 0 router, 0 KLayout
     - as the configurations
   * - decap_markers
     - 6ca5075 (the 115 MHz clock ECO's layout of release 3.1)
     - scratch fill of the 115 MHz clock ECO's routed layout with the stock fill list (decaps included), the kit's
       Metal1 rules on it: OpenROAD's greedy fill 12,711 M1.b and 202 M1.a markers, every one between a decap
       plate and a routed signal wire or Via1 enclosure; the place-and-route tool's fill none
     -
     -
     -
     -
     - 12,913 KLayout (greedy fill)
     -
   * - decap_stage
     - 192e5d9 (RTL 830893a and ``eco/test_enable.patch``)
     - decap stage, views and own checks of the three decap configurations: 72,731, 71,560 and 30,988 decaps,
       82.5%, 81.5% and 76.2% of the free area, 13.31, 13.13 and 5.26 times the switched capacitance; LEF and every
       net's parasitics equal to the start's
     - as the starts
     - 0
     - as the starts
     - 0 (no net routed again)
     - 0 KLayout Metal1 (115 MHz)
     - as the starts
   * - decap_signoff
     - 09a44dd (RTL 830893a and ``eco/test_enable.patch``)
     - whole sign-off runs of the three decap configurations side by side: 30 checks passed in each, record
       missing; frozen on every routing and via layer, 0 cells added, removed, resized or moved, 0 nets routed
       again
     - +2.076, +0.180, +1.768
     - 0
     - +0.039, +0.080, +0.063 fast
     - 0
     - 0 router, 0 KLayout
     - as the starts
   * - decap_record
     - c480633 (RTL 830893a and ``eco/test_enable.patch``)
     - the same three with ``--record``, which wrote their rows of ``runs/signoff.csv``: SIGNOFF PASS for all three (30 passed,
       record written), 27.48, 35.69 and 27.27 mW
     - +2.076, +0.180, +1.768
     - 0
     - +0.039, +0.080, +0.063 fast
     - 0
     - 0 router, 0 KLayout
     - as the starts
   * - closure_3_2
     - f07b074 (RTL 830893a and ``eco/test_enable.patch``)
     - make signoff from a clean clone of f07b074, uninterrupted, 143 min 21 s: nine layouts, releases 1.1 to 3.1
       with the hashes of release 3.1's closure, the decap layouts with those of their record runs; SIGNOFF PASS
       for the three decap configurations (31 passed each), the six earlier ones not signed off again since their
       inputs equal release 3.1's closure; every own check passed; release bars of the three SIGNOFF PASS; CI at
       f07b074 15 passed in 10 min 27 s
     - +0.180 (150 MHz decap)
     - 0
     - +0.039 fast (115 MHz decap)
     - 0
     - 0 router, 0 KLayout
     - as the starts
   * - status_eco
     - 62746d0 to 377e55f (RTL 830893a with ``eco/test_enable.patch`` and ``eco/bist_status.patch``)
     - register-interface bench with the crossing model on the first mend (failed, cases S1 and S2) and on the
       mend (passed 9 of 9, failed 9 of 9 without it); ECO stage development on the three decap layouts with
       sign-off's frozen, equivalence, crossing, slack, electrical, clock and corner checks; first record runs
       stopped on 76 nets without parasitics (names with unescaped brackets)
     - +2.076, +0.180, +1.768
     - 0
     - +0.036 fast (chain link), then +0.039, +0.080, +0.063
     - 0
     - 0 router
     - 45, 46 and 45 cells added
   * - status_record
     - 377e55f (RTL 830893a with ``eco/test_enable.patch`` and ``eco/bist_status.patch``)
     - whole sign-off runs of the three ECO configurations with ``--record``, side by side: SIGNOFF PASS for all
       three (30 passed, record written), 27.53, 35.74 and 27.32 mW, 0 cells moved, resized or removed
     - +2.076, +0.180, +1.768
     - 0
     - +0.039, +0.080, +0.063 fast
     - 0
     - 0 router, 0 KLayout
     - cell area 844,039, 849,569 and 842,968
   * - closure_3_3
     - 85e3dc5 (RTL 830893a with ``eco/test_enable.patch`` and ``eco/bist_status.patch``)
     - make signoff from a clean clone of 85e3dc5, uninterrupted, 2 h 37 min: twelve layouts, releases 1.1 to 3.2
       with the hashes of release 3.2's closure, the ECO layouts with those of their record runs; SIGNOFF PASS for
       the three ECO configurations (31 passed each), the nine earlier ones not signed off again since their inputs
       equal release 3.2's closure; every own check passed; release bars of the three SIGNOFF PASS; CI at 6a88e71
       18 passed in 13 min 11 s
     - +0.180 (150 MHz ECO)
     - 0
     - +0.039 fast (115 MHz ECO)
     - 0
     - 0 router, 0 KLayout
     - as the record runs
   * - status_resign
     - 60dabe8 (RTL 830893a with ``eco/test_enable.patch`` and ``eco/bist_status.patch``)
     - whole sign-off runs of the three ECO configurations after the crossing row of the BIST's levels was given
       the register interface's rule, on status_record's layouts, side by side: SIGNOFF PASS for all three (31
       passed, record 22 of 22)
     - +2.076, +0.180, +1.768
     - 0
     - +0.039, +0.080, +0.063 fast
     - 0
     - 0 router, 0 KLayout
     - as status_record
   * - closure_3_3b
     - 60dabe8 (RTL 830893a with ``eco/test_enable.patch`` and ``eco/bist_status.patch``)
     - make signoff from a clean clone of 60dabe8, uninterrupted, 2 h 45 min: twelve layouts with the hashes of
       closure_3_3; SIGNOFF PASS for the three ECO configurations with the corrected crossing row (31 passed
       each), the nine earlier ones not signed off again since their inputs equal release 3.2's closure; every own
       check passed; release bars of the three SIGNOFF PASS; CI at 60dabe8 18 passed in 15 min 26 s
     - +0.180 (150 MHz ECO)
     - 0
     - +0.039 fast (115 MHz ECO)
     - 0
     - 0 router, 0 KLayout
     - as the record runs

The control unit bench's failure from random starts, recorded as a weakness after the second whole run, came
from the bench. Its reset was low from time zero, so in simulation the asynchronous resets acted only at clock
edges, and registers behind the closed BIST clock gate kept their random start values. The bench now lowers
reset at 1 ns, and the RTL stayed frozen.

Records
-------

* First full synthesis and the number of Horner cells
* First layout and the power grid
* First whole sign-off run
* Second whole sign-off run
* Sign-off from a clean checkout
* Closure run
* Power breakdown of release 1.0
* Hand-off parasitics from OpenRCX
* Power reduction of release 1.1
* Closure run of release 1.1
* ECO of release 1.2
* Timing study of release 1.2 at 6.667 ns
* Layouts of the 150 MHz grade
* Closure run of release 2.0
* Layouts of the compact derivative
* Closure run of release 3.0
* Closure run of release 3.1
* Clock ECO of release 3.1 at 115 MHz
* Clock ECO of release 3.1 at 150 MHz
* Repeats of the compact derivative's route stage
* Decap cells of release 3.2
* Closure run of release 3.2
* BIST status ECO of release 3.3
* Closure run of release 3.3
* Second closure run of release 3.3
