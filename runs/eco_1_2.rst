ECO of release 1.2
==================

Release 1.1 gave every clock gate the test enable scan_en or test_mode, so in a capture cycle (test_mode high,
scan_en low) all 356 gates were open. Scan then tested neither the enables nor the latches of the gates in
front of 95% of the flops, and those registers loaded in capture where release 1.0 held them (design review
case G6). Release 1.2 gives every gate, the 39 of the RTL and the 317 that synthesis inferred, scan_en alone
as its test enable. The change was made as an ECO on the routed layout of release 1.1, which stays frozen.

Freeze
------

The RTL, constraints and layout scripts of release 1.1 are unchanged, and ``make final`` still builds its
routed database. From an empty build folder at commit 3f7bb66, synthesis and every layout stage gave the same
files as the closure run of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256, in both builds
   * - ``build/synth/mineola_dec.v``
     - 253cf93a0e3e9617c509eff71fa578488165d17e8a70688fd1dea0a342b9b611
   * - ``build/flow/5_final.def``
     - daacd3e2435bc601c8aef967fe8acbe073d930cc5c600f5a7342ce9664cdeaa2
   * - ``build/flow/5_final.v``
     - ab99033aade1d7747e3474aa6b6dbf7a2ec43b4e82ab966bffc221606f98138b

The two GDS files differ only in the time stamps of their records, and KLayout's ``strmcmp`` found their
layouts equal. The closure run of release 1.2 (below) built the same three files again and signed off the
configuration of release 1.1 once more, with its shared part moved to ``signoff/mineola_dec.common.toml``.

The change
----------

``eco/test_enable.patch`` changes one line of the top level, ``assign test_en = scan_en;``. Make applies it to a
copy of the RTL in ``build/eco/rtl``, and the synthesis of that copy serves only as the reference of the ECO's
equivalence check.

In the layout, all 356 SCE pins follow one two-input OR through a tree of buffers and inverter pairs, and the
OR takes test_mode through two buffers and scan_en through a chain of buffers and inverter pairs. Tying the OR's
test_mode input low makes it pass scan_en alone. The layout holds exactly one tie-low cell, which drives 6 loads
158 um from the OR, so it can take the pin within the library's fanout limit of 8 and no cell needs to be added.
The plan was therefore a metal-only change, with no cell added, removed, resized or moved and two nets routed
again: the test_mode net that loses the OR's input and the tie-low net that gains it. These targets went into
the ECO's configuration (commit baf6433) before its first run.

``flow/eco_test_enable.tcl`` finds the gates by their pins, the OR behind them, the ports behind the OR and the
nearest tie-low cell with a load to spare, all by query, and stops if any of them is not as described. It
reconnects the pin, destroys the wires of both nets, routes them again incrementally and checks that every gate
now follows scan_en through the OR with its other input tied low. From the ECO stage's log::

    eco: 356 clock gates take their test enable from _2609_ (sg13g2_or2_1)
    eco: _2609_/A takes test_mode by net net10550, _2609_/B takes scan_en
    eco: rebuffer85_9422 (sg13g2_tielo) drives net9414 with 6 loads, 158.1 um from the OR
    eco: 356 clock gates take scan_en alone as their test enable
    eco: 0 design rule violations, 0 antenna violations

The stage takes about 10 seconds. Run again on its own output, it stopped with ``_2609_ does not OR the ports
scan_en and test_mode``. The test_mode net now feeds only the reset synchronizer's multiplexer, and the tie-low
net drives 7 loads.

Frozen check against the targets
--------------------------------

The ECO's configuration (``signoff/mineola_dec_eco.toml``) includes the same locked limits and the same shared
part as release 1.1, names the synthesized patched RTL as its reference, and starts its [frozen] table from the
routed DEF of release 1.1. It keeps ports, pins, pin order, outline, clock tree, placement and base layers,
and all seven items passed with 0 changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - cells_added
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 2
     - 2 (net10550 and net9414)

A comparison of the two DEF files net by net also found the components equal and only these two nets changed.
The router's total wire grew by 135 um and its via count by 6.

Sign-off runs
-------------

The first whole sign-off run of the ECO's configuration (``make eco-signoff-run`` on the build of commit baf6433)
passed every check but record, because ``runs/signoff.csv`` had no rows for it yet. A partial run with
``--record`` wrote its 20 main figures (commit 69cfb9c).

The closure run of release 1.2 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 69cfb9c with
``build/`` linked to an empty folder. It synthesized and laid out release 1.1, signed it off, applied the patch,
synthesized the patched copy, ran the ECO stage on the routed database, wrote the ECO's views, signed off the
ECO and then ran ``make checks`` on both layouts.

It took 77 minutes 15 seconds and exited with status 0. Release 1.1 came out with the same synthesized netlist,
routed DEF and final netlist as in its own closure run (hashes above), and the ECO's routed DEF
(d48587207f5b6d2e855d7043e2ee00a0349f3a53e70c68ee8c755ecd588ec3fb) and patched synthesis
(966185d3496693c5ba921c56e603cbe8d4d8e46c587e1dbe666460bdf77f9690) equal those of the first ECO run. Every
figure of both configurations equals that of the run it was recorded from, the simulator's run time aside::

    SIGNOFF PASS mineola_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 199 s
    PASS  slack        42 of 42 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  mutants      2 of 2 items passed, 714 s
    PASS  drc          3 of 3 items passed, 1916 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mineola_dec_eco: 31 passed; not applicable: rebuilt, levels, faults

``make checks`` then passed on both layouts. On the ECO layout::

    final: XPROP PASS: 16 control output bits known in 573 samples over 400 core cycles
    scan shift: 8 chains of 1121 to 1128 flops, 9017 in all, at 25 MHz: pass
    fanout: 732 registers in 29 patterns, worst 15 loads (u_keyeq.token_high[9]$_DFF_P_), limit 16: pass
    tm2: layer 134 (0,2,22 metal) in mineola_dec: 0 shapes, 0 wide parts, 0 TM2.bR violations ...: pass
    current: 526018 segments of VDD VSS, worst wire 15.6% of its limit ..., worst via 1.2% ...: pass
    check_views: 0 failed
    scan shift bad: pass, the run failed on the gate with SCE tied low
    scan capture: PASS, 6 s
    scan capture bad: pass, the run failed on held flops that loaded

.. figure:: ../doc/layout.png
   :width: 100%

   The ECO layout of this run, placed cells by unit (``make picture RESULTS_DIR=build/eco/flow FINAL_STAGE=5_eco
   ECO_LEVEL=1``). The ECO moved no cell, and the picture equals that of release 1.1 bit for bit.

Release run
-----------

``signoff run signoff/mineola_dec_eco.toml --release`` on the build of the closure run, with its own output
folder, took 12 minutes 12 seconds and gave ``SIGNOFF PASS mineola_dec_eco: 31 passed; not applicable: rebuilt,
levels, faults``, with nothing open. As in release 1.1, the release run's DRC leaves out the kit's extra rules,
which the closure run ran and passed.

Release 1.1 against release 1.2
-------------------------------

The table compares the closure run of release 1.1 with that of release 1.2. Every target of release 1.1 holds on
the ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack func, slow / typical / fast (ns)
     - +2.008 / +3.106 / +3.679
     - +2.008 / +3.105 / +3.679
   * - Setup slack shift, slow / typical / fast (ns)
     - +2.821 / +5.130 / +6.365
     - +2.821 / +5.130 / +6.365
   * - Hold slack func and shift, slow / typical / fast (ns)
     - +0.198 / +0.114 / +0.060
     - +0.198 / +0.114 / +0.060
   * - Port skew (ns)
     - 0.131
     - 0.130
   * - Clock skew (ns), slew (ps), latency (ns)
     - 0.266, 83, 1.903
     - 0.266, 83, 1.903
   * - Latency (cycles), spread, rate
     - 28,229, 0, 7,974 per second
     - 28,229, 0, 7,974 per second
   * - Power, typical corner, workload (mW)
     - 27.215
     - 27.215
   * - Die area (um2)
     - 2,733,010
     - 2,733,010
   * - IR drop, grid current
     - 0.05% (0.60 mV), worst wire 15.6% of its limit
     - 0.05% (0.60 mV), worst wire 15.6% of its limit
   * - Broadcast fanout
     - 15 loads
     - 15 loads
   * - DRC (main and extra rules), LVS, antennas, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - Wire length (um), vias
     - 2,410,337, 273,644
     - 2,410,472, 273,650
   * - Mutants caught, all / control
     - 26 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Coverage, lines / branches
     - 99.7% / 99.6%
     - 99.7% / 99.4%
   * - Synthesized cells (reference netlist)
     - 28,039
     - 28,015

The mutant draw of release 1.1 held ``test_en stuck at 0`` at the line that the patch changes, a survivor that
shows only with scan_en high. Release 1.2 draws a field multiplier bit in its place, which the bench catches.
The other eight survivors are those of release 1.1 (mineola-dec verification, section Surviving mutants).
Branch coverage lost the else branch of the BIST's ``if (start)`` in its idle phase. The BIST gate opens only
for a start or a running test, so that branch was reached only while the test_mode pulse of the ``reset_core``
run opened every gate, which release 1.2 no longer does.

Scan tests
----------

On the ECO layout the scan shift check passed through all eight chains (1,121 to 1,128 flops, 9,017 in all).
``make scan-shift-bad`` still failed its copy with the Horner cell's gate SCE tied low (chain 0, 1,145 wrong
bits), as it must. The new scan capture check (Own checks, section Scan capture) passed on the ECO netlist and
failed on that of release 1.1.

::

    class                   flops  observable  not observable  unknown D  wrong
    closed RTL gate          2175        1013            1077         85      0
    closed inferred gate      957         440             517          0      0
    open gate                5408        2579            2765         64      0
    no gate                   477         153             324          0      0
    scan capture: PASS, 5 s

    held flops that loaded: 1538
    scan capture: FAIL (1538 held flops loaded D; see build/eco/checks/capture-bad/scan_capture.log), 5 s
    scan capture bad: pass, the run failed on held flops that loaded

Continuous integration runs the bench on the patched RTL through the ECO's configuration (``make
eco-bench-check``). With a second, deliberately wrong patch that shifts the error bits by one position, that
step failed in all nine runs (``BENCH FAIL ... error beat 0 of key 0 record 1 is 0040000000000000, expected
0020000000000000``).

Hand-off
--------

``make eco-views`` writes the GDS, LEF, Liberty at both corners, netlist, SPEF and SDC of the ECO database to
``build/eco/views``, and the views check passed on them (models within 1.6 ps optimistic and 10.5 ps
pessimistic, as in release 1.1). The LEF equals that of release 1.1.

Not run
-------

* Capture is not a timed mode, so no timing report covers the capture edge. The specification states the
  tester's conditions (section Clocks, resets and modes), and scan_en reaches every gate and scan flop 8.9 ns
  after the port at the slow corner.
* The capture check compares every flop with its own gate's enable, read from the netlist. It does not test
  that each enable is the right function, which the bench does in functional mode, and it runs without delays.
* Equivalence holds scan_en and test_mode at 0 in both configurations, so sign-off's equivalence check does not
  see the change itself. The ECO stage's own trace and the capture check do.
* KLayout's density rules, as in release 1.1.
