mineola-dec releases
====================

Release 3.3
-----------

Release 3.3 mends the register interface's view of the BIST's levels by a functional ECO of each configuration that
a chip takes (mineola-dec specification, section BIST status crossing). Before it, bist_done and the fail bit of a
run's last read crossed to hclk on their own and could be sampled one hclk cycle apart, so a BIST_RESULT read could
return 0x100 for a failing run, and STATUS could show BIST_RUNNING and BIST_DONE torn. The register interface now
takes all nine levels only when two hclk samples in a row agree. The ports, the core and every cycle count stay as
they are, and STATUS bits 2 and 3 and BIST_RESULT follow a change two hclk cycles later than before.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - Starts from
     - Limits
   * - ``mineola_dec_status`` (115 MHz)
     - the routed layout of ``mineola_dec_decap`` (release 3.2)
     - those of release 1.2 (``signoff/mineola_dec.limits.toml``)
   * - ``mineola_dec_150_status`` (150 MHz)
     - the routed layout of ``mineola_dec_150_decap`` (release 3.2)
     - those of the grade (``signoff/mineola_dec_150.limits.toml``)
   * - ``mineola_dec_compact_status`` (115 MHz, compact)
     - the routed layout of ``mineola_dec_compact_decap`` (release 3.2)
     - those of the derivative (``signoff/mineola_dec_compact.limits.toml``)

The RTL change is ``eco/bist_status.patch`` and the bench change ``eco/bist_status_bench.patch``, applied after the
patch of release 1.2 to a copy in ``build/status/source`` (and ``build/g150_status/source`` at the grade's period),
whose synthesis is the reference of the ECOs. The three configurations share a common sign-off part
(``signoff/mineola_dec_status.common.toml``) whose crossing row for the BIST's levels gives as its reason the
register interface's rule of section BIST status crossing of the specification; the earlier releases keep theirs.
Sign-off's frozen check holds each to its decap start's ports, pins, pin order, outline and placement, and its
clock tree apart from the new flops and leaf buffers, with goals of no cell moved, resized or removed, at most 50
cells added and at most 150 nets routed again. Releases 1.1 to 3.2 keep their configurations, layouts and
constraints as released.

Status
~~~~~~

Release 3.3 is signed off: the three ECO configurations ``mineola_dec_status``, ``mineola_dec_150_status`` and
``mineola_dec_compact_status``. The closure run closure_3_3b, ``make signoff`` from a clean checkout of commit
60dabe8 (run record Second closure run of release 3.3), rebuilt the twelve layouts, releases 1.1 to 3.2 with the
hashes of release 3.2's closure run, gave SIGNOFF PASS for the three ECO configurations, and every own check passed
on the twelve layouts. The nine earlier configurations were not signed off again, since their layouts, netlists,
sign-off configurations and constraints equal release 3.2's closure run, where each passed. ``make
status-release``, ``make g150-status-release`` and ``make compact-status-release`` on the same build gave SIGNOFF
PASS with nothing open (31 passed each). A chip takes ``mineola_dec_status`` at 115 MHz, ``mineola_dec_150_status``
at 150 MHz and ``mineola_dec_compact_status`` for the smaller die (mineola-dec integration, section BIST status
configurations).

Building
~~~~~~~~

``make status-layout``, ``make g150-status-layout`` and ``make compact-status-layout`` run the ECO stage
(``flow/eco_bist_status.tcl``, stage 5_status) on the decap start's routed database, in ``build/status``,
``build/g150_status`` and ``build/compact_status``. Any other target runs on each with the prefix ``status-``,
``g150-status-`` or ``compact-status-``. ``make status-synth`` and ``make g150-status-synth`` synthesize the patched
RTL, ``make status-unit`` runs the patched register-interface bench and ``make status-unit-bad`` its failure on the
unpatched RTL, ``make checks-status``, ``make checks-g150-status`` and ``make checks-compact-status`` the own checks
with the capacitance check, the margins table and the LEF comparison against the decap start, and ``make
status-release``, ``make g150-status-release`` and ``make compact-status-release`` the release bars. ``make
signoff`` builds all twelve layouts, runs the sign-off of the three ECO configurations and of every earlier
configuration whose inputs differ from release 3.2's closure run (``runs/closure_3_2.sha256``), and then ``make -k
checks``.

Figures of the ECO configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's figures come from its logs in run status_record's build, and the sign-off figures from the closure run
closure_3_3b, which equal those of the record runs status_record.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - 115 MHz
     - 150 MHz
     - compact
   * - Cells added (flops, gates, delay, leaf buffer, reset and scan enable buffers)
     - 45 (18, 22, 1, 1, 3)
     - 46 (18, 22, 1, 1, 4)
     - 45 (18, 22, 1, 1, 3)
   * - Cells removed, resized, moved; nets routed again
     - 0, 0, 0; 121
     - 0, 0, 0; 85
     - 0, 0, 0; 91
   * - Scan chains
     - seven of 1,128 cells, chain 7 of 1,140
     - the same
     - the same
   * - Setup slow func and shift, hold fast (sign-off, as the start)
     - +2.076, +2.798, +0.039 ns
     - +0.180, +1.175, +0.080 ns
     - +1.768, +2.682, +0.063 ns
   * - Power, typical, workload
     - 27.53 mW
     - 35.74 mW
     - 27.32 mW
   * - Decap capacitance, ratio (target 5)
     - 2.200 nF, 13.26
     - 2.160 nF, 13.08
     - 0.861 nF, 5.22
   * - Static IR drop
     - 0.048%
     - 0.059%
     - 0.054%
   * - LEF against the decap start's
     - Equal byte for byte
     - Equal byte for byte
     - Equal byte for byte
   * - DRC (862 rules), LVS
     - 0, clean
     - 0, clean
     - 0, clean

Known weaknesses
~~~~~~~~~~~~~~~~

* The coherence of the BIST's levels rests on each crossing within one core period and on hclk at 20 ns. The
  bench's crossing model stands for that bound, and no gate-level run shows a tear or its absence.
* The releases before 3.3 keep the torn read, and STATUS bits 0 and 1 still cross on their own.
* The new flops hang on hclk leaves of two depths, so the hclk registers spread by up to 0.285 ns at the slow
  corner (limit 0.6 ns), and in the compact layout the worst clock-tree pin is at 145.7 ps of the 150 ps limit, on
  the done bit's leaf.
* Core accesses take up to 8 wait states when both crossings of the handshake are delayed near their bound.
* ``make signoff`` does not repeat the sign-off of an earlier configuration whose inputs equal release 3.2's
  closure run, whose hashes were written from a bit-for-bit rebuild of that run's commit.

Each is described in mineola-dec verification (section Known weaknesses).

Release 3.2
-----------

Release 3.2 puts decap cells (sg13g2_decap_8 and sg13g2_decap_4) into the free sites of the three configurations
that a chip takes, on their routed layouts, wherever their Metal1 keeps the kit's spacing to the routed Metal1, and
changes nothing else (mineola-dec specification, section Decoupling capacitance):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - Starts from
     - Limits
   * - ``mineola_dec_decap`` (115 MHz)
     - the routed layout of ``mineola_dec_clock_eco`` (release 3.1)
     - those of release 1.2 (``signoff/mineola_dec.limits.toml``)
   * - ``mineola_dec_150_decap`` (150 MHz)
     - the routed layout of ``mineola_dec_150_clock_eco`` (release 3.1)
     - those of the grade (``signoff/mineola_dec_150.limits.toml``)
   * - ``mineola_dec_compact_decap`` (115 MHz, compact)
     - the routed layout of ``mineola_dec_compact`` (release 3.0)
     - those of the derivative (``signoff/mineola_dec_compact.limits.toml``)

Each reads its modes' constraints and then the clock transition limit, the compact one too, so all three hand-off
SDCs carry it. Sign-off's frozen check holds each to its start's routed DEF on every routing and via layer, with
its ports, pins, pin order, outline, logic and clock tree, and with no net routed again and no cell moved or
resized. Releases 1.1 to 3.1 keep their configurations, settings and constraints as released, and their fill
step, now shared with the decap stage, gives their released layouts.

Status
~~~~~~

Release 3.2 is signed off: the three decap configurations ``mineola_dec_decap``, ``mineola_dec_150_decap`` and
``mineola_dec_compact_decap``. The closure run closure_3_2, ``make signoff`` from a clean checkout of commit
f07b074 (run record Closure run of release 3.2), ran uninterrupted in 143 min 21 s: it rebuilt the nine layouts,
releases 1.1 to 3.1 with the hashes of release 3.1's closure run and the three decap layouts with those of their
record runs, gave SIGNOFF PASS for the three decap configurations (31 passed each), and every own check passed on
the nine layouts. The six earlier configurations were not signed off again, since their layouts, netlists, sign-off
configurations and constraints equal release 3.1's closure run, where each passed; for the same reason their grid
current check was not run again. ``make decap-release``, ``make g150-decap-release`` and ``make
compact-decap-release`` on the same build gave SIGNOFF PASS with nothing open (31 passed each). A chip takes
``mineola_dec_decap`` at 115 MHz, ``mineola_dec_150_decap`` at 150 MHz and ``mineola_dec_compact_decap`` for the
smaller die (mineola-dec integration, section Decap configurations), until release 3.3 replaced them.

Building
~~~~~~~~

``make decap-layout``, ``make g150-decap-layout`` and ``make compact-decap-layout`` run the decap stage
(``flow/decap.tcl`` with the fill step of ``flow/decap_fill.tcl``) on the start's routed database, in
``build/decap``, ``build/g150_decap`` and ``build/compact_decap``. Any other target runs on each with the prefix
``decap-``, ``g150-decap-`` or ``compact-decap-`` (``make decap-views``, for example). ``make checks-decap``,
``make checks-g150-decap`` and ``make checks-compact-decap`` run the own checks with the capacitance check, the
margins table and the LEF comparison, ``make decap-capacitance`` the AC run of the two cells, and ``make
decap-release``, ``make g150-decap-release`` and ``make compact-decap-release`` the release bars. ``make signoff``
builds all nine layouts, runs the sign-off of the three decap configurations and of every earlier configuration
whose layout, netlist, sign-off configuration or constraints differ from release 3.1's closure run
(``runs/closure_3_1.sha256``), and then ``make -k checks``. ``make signoff-all`` runs all nine sign-off runs,
which take about two hours more.

Figures of the decap configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's figures come from run decap_stage, the capacitance from its capacitance check (estimates from
charge), and the sign-off figures from the closure run closure_3_2, which equal those of the record runs
decap_record.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - 115 MHz
     - 150 MHz
     - compact
   * - decap_8 and decap_4 cells placed
     - 51,198 and 21,533
     - 50,221 and 21,339
     - 17,625 and 13,363
   * - Share of the free area
     - 82.5% of 0.978 mm2
     - 81.5% of 0.973 mm2
     - 76.2% of 0.421 mm2
   * - Decap capacitance, switched capacitance, ratio (target 5)
     - 2.203 nF, 165.6 pF, 13.31
     - 2.165 nF, 164.9 pF, 13.13
     - 0.865 nF, 164.5 pF, 5.26
   * - Frozen changes; cells added, removed, resized, moved; nets routed again
     - none; 0, 0, 0, 0; 0
     - none; 0, 0, 0, 0; 0
     - none; 0, 0, 0, 0; 0
   * - Setup slow, hold fast (sign-off, as the start)
     - +2.076, +0.039 ns
     - +0.180, +0.080 ns
     - +1.768, +0.063 ns
   * - Power, typical, workload
     - 27.48 mW
     - 35.69 mW
     - 27.27 mW
   * - Static IR drop, worst grid wire
     - 0.048%, 15.7% of its limit
     - 0.059%, 36.0% of its limit
     - 0.054%, 16.4% of its limit
   * - LEF against the start's
     - Equal byte for byte
     - Equal byte for byte
     - Equal byte for byte
   * - DRC (862 rules), LVS
     - 0, clean
     - 0, clean
     - 0, clean

Known weaknesses
~~~~~~~~~~~~~~~~

* The decap capacitance is an estimate from charge; no dynamic drop analysis was run.
* The compact derivative meets the target of 5 times with 5.26 times, and 26 of its tiles hold less than twice
  their own switched capacitance.
* The decaps' Metal1 plates add capacitance to the routed Metal1 beside them (up to 6.3 fF on a data net and
  2.4 fF on a clock net at 115 MHz on the router's extraction), which sign-off's extraction and the hand-off SPEF
  leave out; on the router's extraction the margins move by 0.027 ns at most.
* No ECO stage has yet run on a decap layout.
* ``make signoff`` does not repeat the sign-off of an earlier configuration whose inputs equal release 3.1's
  closure run, nor that configuration's grid current check.

Each is described in mineola-dec verification (section Known weaknesses).

Release 3.1
-----------

Release 3.1 holds every pin of the clock trees, not only the register and macro clock pins, to the specification's
clock transition limit of 150 ps at the slow and fast corners in both modes (mineola-dec specification, section
Clock transition limit). It repairs the trees of two released layouts by clock ECOs on their routed databases, so
that the chip keeps release 1.2's abstract:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - Starts from
     - Limits
   * - ``mineola_dec_clock_eco`` (115 MHz)
     - the routed ECO layout of release 1.2
     - those of release 1.2 (``signoff/mineola_dec.limits.toml``)
   * - ``mineola_dec_150_clock_eco`` (150 MHz)
     - the routed layout of the 150 MHz grade (release 2.0)
     - those of the grade (``signoff/mineola_dec_150.limits.toml``)

Both read the constraint ``set_max_transition 0.150 -clock_path`` on core_clk and hclk
(``constraints/clock_transition.sdc``) after each mode's constraints, and their hand-off SDC carries it. Releases
1.1, 1.2, 2.0 and 3.0 keep their configurations and constraints as released, and are built and signed off from the
same checkout.

Status
~~~~~~

Release 3.1 is signed off: both clock ECO configurations, ``mineola_dec_clock_eco`` at 115 MHz and
``mineola_dec_150_clock_eco`` at 150 MHz. The closure run closure_3_1_clean, ``make signoff`` from a clean checkout
of commit 6ca5075 (run record Closure run of release 3.1), ran uninterrupted in 174 min 52 s: it rebuilt the six
layouts, releases 1.1, 1.2, 2.0 and 3.0 with the hashes of release 3.0's closure run, gave SIGNOFF PASS for all six
configurations in two batches of three, and every own check passed on the six layouts. ``make clock-eco-release``
and ``make g150-clock-eco-release`` on the same build gave SIGNOFF PASS with nothing open (31 passed each). A chip
takes ``mineola_dec_clock_eco`` at 115 MHz and ``mineola_dec_150_clock_eco`` at 150 MHz (mineola-dec integration,
section Clock ECO configurations).

The 150 MHz configuration was first built without repeaters (run clock_eco_150, commit d039976), and the earlier
closure run closure_3_1 at that commit, interrupted by a full disk and finished on the same build, left one of
its tree pins over the limit, so that configuration was not signed off there. The stage's repeaters and the lead
given back by the registers (commit 0bce801) closed that pin (run record Clock ECO of release 3.1 at 150 MHz).

Building
~~~~~~~~

``make clock-eco-layout`` and ``make g150-clock-eco-layout`` run the clock ECO stage (``flow/clock_eco.tcl``, with
``flow/clock_eco_115.tcl`` or ``flow/clock_eco_150.tcl``) on the start's routed database, in ``build/clock_eco``
and ``build/g150_clock_eco``. ``make clock-eco-trial`` and ``make g150-clock-eco-trial`` give the first round's
changes and their legalization without routing. Any other target of the flow or the checks runs on either
configuration with the prefix ``clock-eco-`` or ``g150-clock-eco-`` (``make clock-eco-views``, for example).
``make g150-clock-eco-repeater`` repeats the recorded attempt with repeaters alone in
``build/g150_clock_eco_repeater`` (not the configuration's layout). ``make checks-clock-eco`` and ``make
checks-g150-clock-eco`` run the own checks with the margins table and the LEF comparison, and ``make clock-eco-release`` and ``make g150-clock-eco-release`` apply the release bars. ``make
signoff`` builds six layouts, runs their six sign-off runs in batches of three (``SIGNOFF_BATCH``) and then
``make -k checks``.

Figures of the clock ECOs
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's figures come from runs clock_eco_115 and clock_eco_150_closed, on the flow's extraction at the slow
corner. The margins are those of the before-and-after tables on the views' SPEF (runs clock_eco_115 and
clock_eco_150_closed_record), and the sign-off figures those of the whole sign-off runs clock_eco_115_signoff and
clock_eco_150_closed_record.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - 115 MHz clock ECO
     - 150 MHz clock ECO
   * - Clock nets over 130 ps at the start (over 150 ps)
     - 13 (4), worst 227.9 ps
     - 13 (5), worst 448.5 ps
   * - Left at the end of the stage
     - clknet_0_u_keyeq__00391_ at 131.3 ps
     - clock_eco_clone_2_net at 131.3 ps, under the limit
   * - Cells added, removed, resized, moved
     - 16, 1, 6, 0 after three routed rounds
     - 19, 6, 10, 0 after five routed rounds, among them three repeaters and the buf_16 that gives key bank 1
       its lead back
   * - Setup, slow, func
     - +2.008 to +2.076 ns
     - +0.091 to +0.180 ns
   * - Hold, fast, func and shift
     - +0.060 to +0.039 ns
     - +0.080 ns, kept
   * - SRAM clock leads, slow
     - 0.635-0.822 to 0.721-1.056 ns
     - key banks 1.073-1.095 ns (floor 0.94), u_ct_buf 1.092 ns, error buffers 0.958 and 0.965 ns
   * - Port register farthest from its clock's mean, slow
     - 0.130 to 0.134 ns (bound 0.5 ns)
     - 0.076 ns, kept (bound 0.5 ns)
   * - LEF against release 1.2's, but for antenna data
     - Equal
     - Equal
   * - Tree slew, clock check on the flow's extraction and the views' SPEF, slow / fast
     - 131.3 / 97.8 ps and 141.2 / 86.6 ps, passed
     - 131.3 / 107.9 ps and 139.1 / 95.5 ps, passed
   * - Sign-off (frozen figures, timing, slew, power, DRC, LVS)
     - 30 checks passed and the record then written; frozen 16, 1, 6, 5, 103 within 21, 3, 12, 6, 116; hold
       +0.165 / +0.099 / +0.039 ns; 27.43 mW; DRC 0, LVS clean
     - SIGNOFF PASS with the record written (30 passed); frozen 19, 6, 10, 7, 96 within 21, 9, 18, 9, 128;
       hold +0.307 / +0.167 / +0.080 ns; 35.64 mW; DRC 0, LVS clean

Known weaknesses
~~~~~~~~~~~~~~~~

* At 150 MHz every core register clocks through a buf_16 beside the root's driver that gives key bank 1 its
  lead back (0.1 ns later at the slow corner), and the error buffers' fast leads keep 0.056 ns over their floor.
* The compact derivative's route stage gives one of two routed layouts from the same database (five of seven
  repeats gave release 3.0's).
* Clock-gated registers are timed up to 0.3 ns late in sessions with both corners and modes, in which the timing
  ECO stage of release 2.0 trimmed its SRAM leads.
* The core_clk insertion delay and skew changed, and hold at the fast corner is thinner at 115 MHz (+0.039 ns);
  at 150 MHz hold into the macros is thinner (+0.121 ns at the fast corner, from +0.170 ns).
* The stage judges its changes on scaled placement estimates, which its routed rounds correct.

Each is described in mineola-dec verification (section Known weaknesses).

Release 3.0
-----------

Release 3.0 adds a compact derivative, ``mineola_dec_compact``, for chips that are short of area. It implements
the RTL of release 1.2 (the RTL of release 1.1 with the patch in ``eco/``) again at 115 MHz, with release 1.2's
clocks, modes, ports, macros and targets, in a die of 2,063.65 x 1,046.95 um. That is 2,160,538 um2, 20.9% less
than release 1.2's 2,733,010 um2, against a goal of at most 2,200,000 um2. The outline is sized for a starting
utilization of 65% instead of 52% (mineola-dec specification, section Compact derivative). Releases 1.1 and 1.2
and the 150 MHz grade stay as they were and are built and signed off from the same checkout.

.. image:: layout_compact.png
   :width: 100%

The picture shows the derivative's placed cells by unit in its smaller outline (``make compact-picture``).

Status
~~~~~~

Release 3.0 is signed off. The closure run closure_3_0, ``make signoff`` from a clean checkout of commit af129db,
gave SIGNOFF PASS for release 1.1, the ECO of release 1.2, the 150 MHz grade and the derivative, the earlier
layouts with the hashes of their own closure runs, and every own check passed on the four layouts. ``make
compact-release`` on the same build gave SIGNOFF PASS with nothing open (run record Closure run of release 3.0).

Building
~~~~~~~~

``make compact-final`` builds the derivative's layout in ``build/compact``: a copy of the patched RTL, its
synthesis, and the stage scripts of the 115 MHz releases with the settings of ``flow/compact.tcl``, through the
timing ECO stage on the routed database. ``make compact-views`` writes its hand-off views to
``build/compact/views``, and ``make checks-compact`` runs the own checks on its layout. ``make signoff`` builds
all four layouts (release 1.1, the ECO of release 1.2, the 150 MHz grade and the derivative) with their views,
runs their four sign-off runs side by side and then the own checks of all four. ``make compact-release`` applies
the release bars to the derivative's configuration.

Changes for the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The core has 269 rows of 4,236 sites, and the macros keep release 1.2's arrangement and offsets in it. The
  ciphertext buffer starts 100 um east of the bank rows, which widens the channel at its west end for the input
  streams.
* Cells are placed at a density of 0.76 with no padding, and a global route right after the first placement
  judges the floorplan. The floorplan check holds the starting utilization, the density, the padding and a
  ceiling of 77% on cells and macros over the core.
* Once the whole clock tree is in, the clock tree stage sizes drivers up and buffers clock gates until every
  clock net's estimated slew meets 110 ps. The clock check holds every pin of the tree to 150 ps.
* The timing ECO stage runs up to four rounds, may end while only margin repairs are left, and keeps 40% of each
  slew limit in hand.
* Each edge keeps release 1.2's ports in release 1.2's order, spread over the shorter edges. The grid has 21
  TopMetal1 straps a net instead of 24, and sign-off feeds it at 63 points a net.

The chip places the derivative through its own LEF and views (mineola-dec integration, section Compact
derivative).

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from the derivative's whole sign-off run compact_signoff, on the layout of commit
e2ec53b, which commit 7bd30a9 leaves unchanged, and from ``make checks-compact`` on that layout. Its run with
``--record`` gave SIGNOFF PASS, and the closure run repeated the same layout and figures. The limits are those of the specification and of ``signoff/mineola_dec_compact.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 36 20

   * - Check
     - Limit
     - Result
     - Release 1.2
   * - Setup, func, slow
     - 0 ns
     - +1.768 ns at 8.70 ns, on the read of key bank 0
     - +2.008 ns
   * - Hold, func and shift, fast
     - 0 ns
     - +0.063 ns in both modes, in func from u_ct_in.buf_addr[2] into A_ADDR[2] of the ciphertext buffer
     - +0.060 ns
   * - Latency and spread (bench)
     - 36,000 cycles, spread 0
     - 28,229 cycles for every frame, spread 0
     - the same
   * - Decapsulations per second
     - at least 7,600
     - 7,973.8
     - 7,974
   * - Bench, gate-level simulation, equivalence with the patched RTL, RTL match
     - Pass
     - Passed
     - Passed
   * - Coverage
     - 90% of lines and of branches
     - 99.7% of lines, 99.4% of branches
     - the same
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 27 of 30 (90%), 15 of 20 (75%)
     - the same
   * - Ports and pin order against release 1.2
     - No change
     - No change
     -
   * - Power, typical corner, workload
     - at most 40.0 mW
     - 27.25 mW
     - 27.2 mW
   * - Static IR drop
     - at most 2.5%
     - 0.054% on VSS, 0.052% on VDD, with feeds at a modelled 300 um chip grid
     - 0.05%
   * - Die area
     - at most 2,200,000 um2
     - 2,160,538 um2
     - 2,733,010 um2
   * - Cells after synthesis
     - at most 48,000
     - 28,015, the same netlist as release 1.2's ECO reference (sha256 966185d3...)
     - 28,039 (release 1.1's netlist)
   * - Starting utilization (floorplan check)
     - 65%, within 0.5 points
     - 65.0%
     - 52%
   * - Cell area, utilization routed
     - at most 77% (floorplan check)
     - 841,432 um2 of cells, 74.9% of the core with the macros
     - 59.0%
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
     - no violation of 862 KLayout rules, clean, 0, 0
     - the same
   * - Clock tree slew, worst pin (clock check)
     - 150 ps at slow and fast
     - 125.1 ps at slow, 81.7 ps at fast
     - 227.9 ps at slow, not held

Continuous integration (``.ci/run`` in a fresh clone with an empty home folder) gave 15 steps passed and 0 failed
in 10 min 3 s at commit ca1023d.

Targets of the three configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 3.0 the block's targets stood as below for release 1.2, the derivative and the 150 MHz grade. Each
figure names its run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 16 12 14 14

   * - Target (specification)
     - Limit, 115 MHz
     - Release 1.2
     - Compact derivative
     - Limit, 150 MHz grade
     - 150 MHz grade
     - Run (release 1.2 / derivative / grade)
   * - Core clock, slow corner, 5% OCV, 0.26 ns uncertainty
     - 8.70 ns
     - setup slack +2.008 ns in func (+2.821 ns in shift at 40 ns)
     - +1.768 ns in func (+2.682 ns in shift)
     - 6.667 ns
     - +0.091 ns in func (+1.175 ns in shift at 40 ns)
     - closure 1.2 / compact_signoff / g150_signoff
   * - Hold, 50 ps uncertainty, slow / typical / fast
     - 0 ns
     - +0.198 / +0.114 / +0.060 ns in func and shift
     - +0.225 / +0.123 / +0.063 ns in func and shift
     - 0 ns
     - +0.297 / +0.168 / +0.080 ns in func and shift
     - closure 1.2 / compact_signoff / g150_signoff
   * - Fabric clock hclk, asynchronous
     - 20.0 ns
     - met, crossings bounded to 8.7 ns
     - the same
     - 20.0 ns, crossings at most 6.667 ns
     - met, crossings bounded to 6.667 ns
     - closure 1.2 / compact_signoff / g150_signoff
   * - Latency, last ciphertext beat to last error beat
     - at most 36,000 cycles, equal for all frames
     - 28,229 cycles in every run, spread 0
     - the same
     - the same
     - 28,229 cycles, spread 0 (bench at 6.667 ns)
     - closure 1.2 (bench) / compact_signoff (bench) / g150_signoff (bench)
   * - Decapsulation rate
     - at least 7,600 per second
     - 7,974 per second (interval 14,415 cycles)
     - the same
     - at least 10,000 per second
     - 10,405 per second (interval 14,415 cycles)
     - closure 1.2 (bench) / compact_signoff (bench) / g150_signoff (bench)
   * - Power, typical corner, workload run (goal of the sign-off limits)
     - at most 40.0 mW
     - 27.2 mW at 8.70 ns
     - 27.3 mW at 8.70 ns
     - at most 40.0 mW
     - 35.3 mW at 6.667 ns
     - closure 1.2 / compact_signoff / g150_signoff
   * - Port budgets
     - 3.9 ns in (west), 3.5 ns out (east), 10 ns AHB-Lite
     - met, sign-off sdc and slack checks
     - met
     - the same, in ns
     - met
     - closure 1.2 / compact_signoff / g150_signoff
   * - Modes
     - func, and shift at 25 MHz with eight chains
     - both timed; eight chains of 1,121 to 1,128 flops shift; in capture every flop behind a closed gate holds
       and every other flop loads
     - the same, on the derivative's own chains
     - the same
     - the same, on the grade's own chains (``make checks``)
     - closure 1.2 and ``make checks`` / ``make checks-compact`` / g150_signoff and ``make checks-g150``
   * - Outline and abstract
     - near 2:1, long axis west to east
     - 2,323.0 x 1,176.5 um (1.97:1), 59.0% routed
     - 2,063.65 x 1,046.95 um (1.97:1), 65.0% at the floorplan, 74.9% routed; release 1.2's ports and pin order
       (sign-off frozen check), its own LEF
     - release 1.2's outline, pins, macros and grid
     - the same outline and pins (sign-off frozen check); LEF equal to release 1.2's but for the pins' antenna
       data; 59.2% routed
     - closure 1.2 / compact_signoff and ``make checks-compact`` / g150_signoff, ``make g150-lef``
   * - Die area (goal of the sign-off limits)
     - at most 2,740,000 um2
     - 2,733,010 um2
     - 2,160,538 um2, against a goal of at most 2,200,000 um2
     - at most 2,740,000 um2
     - 2,733,010 um2
     - closure 1.2 / compact_signoff / g150_signoff
   * - Layers
     - Metal1 to TopMetal1, nothing on TopMetal2
     - as specified
     - as specified
     - the same
     - as specified
     - closure 1.2 and ``make checks`` / compact_signoff and ``make checks-compact`` / g150_signoff and ``make
       checks-g150``
   * - Static IR drop per rail
     - 2.5%
     - 0.05% (0.60 mV) with feeds at a modelled 300 um chip grid
     - 0.054% (0.65 mV), the same model at 63 feeds a net
     - 2.5%
     - 0.06% (0.68 mV), the same model
     - closure 1.2 / compact_signoff / g150_signoff
   * - Grid current density
     - technology LEF DC limits
     - worst wire 15.6% of its limit, worst via 1.2%
     - worst wire 15.6%, worst via 1.2%
     - the same
     - worst wire 17.7%, worst via 1.5%
     - ``make checks`` / ``make checks-compact`` / ``make checks-g150``
   * - Broadcast and phase-control fanout after routing
     - 16 loads
     - 15 loads at most
     - 14 loads at most
     - 16 loads
     - 15 loads at most
     - ``make checks`` / ``make checks-compact`` / ``make checks-g150``
   * - Clock-tree slew
     - 150 ps at every clock pin, at each corner and mode
     - 83 ps at typical (sign-off), 128.0 ps at slow (clock check)
     - 85 ps at typical, 123.2 ps at slow; every pin of the tree within 125.1 ps at slow and 81.7 ps at fast
     - the same
     - 82 ps at typical, 130.3 ps at slow
     - closure 1.2 and ``make checks`` / compact_signoff and ``make checks-compact`` / g150_signoff and ``make
       checks-g150``
   * - Size
     - about 32,000 cells (sign-off allows 1.5 times)
     - 28,039 cells after synthesis of release 1.1
     - 28,015 cells after synthesis, the netlist of release 1.2's ECO reference
     - the same
     - 28,012 cells after synthesis at 6.667 ns
     - closure 1.2 / compact_signoff / g150_signoff
   * - DRC, LVS, antennas, router
     - clean
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - clean
     - 0, clean, 0, 0
     - closure 1.2 / compact_signoff / g150_signoff
   * - Mutants caught
     - 26 of 30, 14 of 20 in control logic
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - the same
     - 27 of 30, 15 of 20
     - closure 1.2 / compact_signoff / g150_signoff
   * - Coverage
     - 90% of lines and branches
     - 99.7% and 99.4%
     - 99.7% and 99.4%
     - the same
     - 99.7% and 99.4%
     - closure 1.2 / compact_signoff / g150_signoff

The run "closure 1.2" is the closure run of release 1.2 (run record ECO of release 1.2), which the closure runs
of releases 2.0 and 3.0 repeat with the same routed DEF. Run g150_signoff is the grade's whole sign-off run, with
``make checks-g150`` on the same layout (run record Layouts of the 150 MHz grade), which the closure run of
release 2.0 repeats with the same routed DEF. The grade's clock plan and its study of release 1.2 at 6.667 ns are
in the run record Timing study of release 1.2 at 6.667 ns and in the specification (section Speed grade of
150 MHz). Run compact_signoff is the derivative's whole sign-off run with ``--record``, with ``make
checks-compact`` on the same layout (run record Layouts of the compact derivative, with its floorplan study and
clock tree runs). Release 1.1 is recorded in the run record Closure run of release 1.1 and its power reduction in
Power reduction of release 1.1. Release 1.0 is recorded in the run record Closure run and stays buildable from
commit 0259ff6. Fewer than 8 Horner cells would have come nearer 32,000 cells but miss the rate (run record First
full synthesis and the number of Horner cells).

Known weaknesses
~~~~~~~~~~~~~~~~

* The clock tree stage sizes drivers up and buffers clock gates after the tree builder has balanced the tree, so
  nothing balances what they add. The core_clk register skew at the slow corner is 0.351 ns, against 0.268 and
  0.292 ns with the tree builder's own options alone and 0.327 ns with drivers sized to 120 ps (run record Layouts
  of the compact derivative, section Clock tree).
* Hold into the macros, +0.063 ns at the fast corner, is the block's thinnest margin, as in release 1.2
  (+0.060 ns).
* Power and IR drop rest on the typical corner alone and on a workload simulated without cell delays, and the IR
  drop also on a modelled chip grid.
* Of the surviving mutants, 97 and 107 stand on an argument alone, with no run that shows them (mineola-dec
  verification, section Surviving mutants).
* The four-state checks run their bench without delays.

Release 2.0
-----------

Release 2.0 adds a speed grade, ``mineola_dec_150``, which runs core_clk at 6.667 ns (150 MHz) for parts that
need at least 10,000 decapsulations per second. It implements the RTL of release 1.2 (the RTL of release 1.1
with the patch in ``eco/``) again, in the outline, pins, macro placement and power grid of release 1.2, so that
the chip can take either grade in one site. Releases 1.1 and 1.2 stay as they were and are built and signed off
from the same checkout.

.. image:: layout_150.png
   :width: 100%

The picture shows the grade's placed cells by unit, placed anew in release 1.2's outline (``make g150-picture``).

Status
~~~~~~

**Releases 1.1, 1.2 and the 150 MHz grade are signed off.** ``make signoff`` from a clean checkout of commit
db98735, with ``build/`` linked to an empty folder, rebuilt release 1.1 and the ECO of release 1.2 with the same
synthesized netlists and routed DEFs as their closure runs and gave SIGNOFF PASS for both, built the grade and
gave SIGNOFF PASS for it, and the project's own checks passed on the three layouts. ``signoff run --release`` on
the grade's configuration gave SIGNOFF PASS with nothing open (run record Layouts of the 150 MHz grade).

Changes for the grade
~~~~~~~~~~~~~~~~~~~~~

* The constraints take the core clock period from ``CORE_PERIOD`` (8.70 ns unless it is set), and so do the
  bounds of the crossings and of core_rst_n. The hand-off SDC states the period as a number.
* Synthesis targets 6.667 ns, and the grade's flow settings stand in ``flow/grade_150.tcl`` by stage. The 115 MHz
  stages run with their own settings and give the same results as before.
* The SRAM clocks lead the core registers by 1.1 ns at the slow corner instead of 0.8 ns, built from the tree's
  taps and trimmed on the extracted layout by the ECO stage, which also matches the hclk tree to the core tree.
  The specification derives the lead (section Speed grade of 150 MHz).
* The pins are copied from the 115 MHz floorplan, and the LEF equals release 1.2's apart from the antenna data of
  the pins.
* The grade's layout ends with the timing ECO stage on its routed database, which repairs again on its own
  extracted wires until nothing is left.

What differs for the chip (period, Liberty, SDC, LEF) is listed in the integration notes (section 150 MHz
grade).

Signed-off figures of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from the grade's sign-off run g150_signoff and ``make checks-g150`` on its layout,
which the closure run of release 2.0 repeated with the same routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Check
     - Result
     - Release 1.2
   * - Setup, func, slow / typical / fast
     - +0.091 / +1.048 / +1.599 ns at 6.667 ns
     - +2.008 / +3.105 / +3.679 ns at 8.70 ns
   * - Setup, shift, slow / typical / fast
     - +1.175 / +3.229 / +4.355 ns at 40.0 ns
     - +2.821 / +5.130 / +6.365 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.297 / +0.168 / +0.080 ns
     - +0.198 / +0.114 / +0.060 ns
   * - Latency and rate (bench at 6.667 ns)
     - 28,229 cycles for every frame, 10,405 decapsulations per second
     - 7,974 per second at 8.70 ns
   * - Bench, gate-level simulation, equivalence with the patched RTL, RTL match
     - Passed
     - Passed
   * - Coverage, mutants
     - 99.7% of lines, 99.4% of branches; 27 of 30 caught, 15 of 20 in control logic
     - the same
   * - Frozen abstract (ports, pins, pin order, outline against release 1.2)
     - No change
     -
   * - DRC (main and extra rules), LVS, antennas, router
     - 0, clean, 0, 0
     - the same
   * - Power and static IR drop
     - 35.3 mW at typical on the workload at 6.667 ns (goal at most 40.0), 0.06% (0.68 mV)
     - 27.2 mW, 0.05%
   * - Port skew, clock slew
     - 0.076 ns, 82 ps
     - 0.130 ns, 83 ps
   * - Cells after synthesis, die area, utilization routed
     - 28,012 cells, 2,733,010 um2, 59.2%
     - 28,039, 2,733,010 um2, 59.0%
   * - Scan shift, scan capture, four-state, fanout, TopMetal2, grid current, views (own checks)
     - Passed. 15 loads at most, worst wire at 17.7% of its current limit, views 0 failed
     - Passed

Release 1.2
-----------

Release 1.2 of ``mineola_dec`` is the routed layout of release 1.1 with one functional ECO, built from commit
69cfb9c. Every clock gate takes scan_en alone as its test enable, so that in a scan capture cycle each gate
follows its own enable, and scan tests the gate enables and latches that release 1.1 left untested (design
review case G6). The RTL of release 1.1 (commit 830893a) stays frozen, and the change is a patch in ``eco/``
that make applies to a copy of it. The 150 MHz grade and the compact derivative carry the same patch.

.. image:: layout.png
   :width: 100%

The picture shows the placed block (2,323 x 1,176 um) with its standard cells coloured by unit. The four key
banks lie along the north and south edges and the ciphertext buffer in the west of the band between them, with
the Horner cells of the evaluation array north of it and the syndrome array south of it. The key-equation unit
takes the east half of the band, with the locator store in its north and east parts, and the output stage lies
around the two error buffers at the east end. It was drawn by ``scripts/unit_png`` (``make picture
RESULTS_DIR=build/eco/flow FINAL_STAGE=5_eco ECO_LEVEL=1``) from the ECO layout of the closure run of release 1.2
(commit 69cfb9c). The ECO moved no cell, so the picture equals that of release 1.1 bit for bit. The placement
picture of the specification (section Floorplan) is a larger version that names the instance prefixes of each
unit.

Status
~~~~~~

**The block is signed off.** ``make signoff`` from a clean checkout of commit 69cfb9c, with ``build/`` linked
to an empty folder, rebuilt release 1.1 with the same synthesized netlist and routed DEF as its own closure
run and gave SIGNOFF PASS for it, then gave SIGNOFF PASS for the ECO's configuration, and the project's own
checks all passed on both layouts. ``signoff run --release`` on the ECO's configuration gave SIGNOFF PASS with
nothing open (run record ECO of release 1.2).

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* The test enable of all 356 clock gates, the RTL's and those that synthesis inferred, is scan_en instead of
  scan_en or test_mode (``eco/test_enable.patch``).
* In the layout this is a metal-only change. One input of the OR that feeds every gate's SCE moves from
  test_mode to the tie-low cell that the layout already had, and the two nets whose pins change are routed
  again. No cell is added, removed, resized or moved, and the base layers are those of release 1.1.
* In a capture cycle (test_mode high, scan_en low) the registers behind a closed gate now hold, as in release
  1.0. The tester's conditions for capture are given in the specification (section Clocks, resets and modes).
* The scan capture check shows every flop behind a closed gate holding and every other flop loading, and fails
  on the netlist of release 1.1.

The ports behave cycle for cycle as in releases 1.0 and 1.1 with scan_en and test_mode low. The hand-off views
are written from the ECO database, and their LEF equals that of release 1.1.

Signed-off figures
~~~~~~~~~~~~~~~~~~

Every figure below comes from the ECO's configuration in the closure run of release 1.2. Each equals that of
release 1.1 unless the second column gives the old value.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Check
     - Result
     - Release 1.1
   * - Frozen layout (ports, pins, pin order, outline, clock tree, placement, base layers)
     - No change. 0 cells added, removed, resized or moved (target 0), 2 nets rerouted (target at most 2)
     -
   * - Setup, func, slow / typical / fast
     - +2.008 / +3.105 / +3.679 ns at 8.70 ns
     - typical +3.106
   * - Setup, shift, slow / typical / fast
     - +2.821 / +5.130 / +6.365 ns at 40.0 ns
     -
   * - Hold, func and shift, slow / typical / fast
     - +0.198 / +0.114 / +0.060 ns
     -
   * - Latency and rate (bench on the patched RTL)
     - 28,229 cycles for every frame, 7,974 decapsulations per second
     -
   * - Bench, gate-level simulation, equivalence with the patched RTL, RTL match
     - Passed
     -
   * - Coverage
     - 99.7% of lines, 99.4% of branches
     - 99.6% of branches
   * - Mutants
     - 27 of 30 caught (bar 26), 15 of 20 in control logic (bar 14)
     - 26 of 30
   * - Crossings, structure, constraints and exceptions
     - Passed
     -
   * - DRC (main and extra rules), LVS, antennas, router
     - 0, clean, 0, 0
     -
   * - Power and static IR drop
     - 27.2 mW at typical (goal at most 40.0), 0.05% (0.60 mV) with feeds at a modelled 300 um chip grid
     -
   * - Die area
     - 2,733,010 um2 (goal at most 2,740,000)
     -
   * - Scan shift, scan capture (own checks)
     - Eight chains of 1,121 to 1,128 flops shift correctly. In capture, 3,132 flops behind closed gates hold
       and 5,885 load, none wrong
     - capture not tested

Release 1.1
-----------

Release 1.1 of ``mineola_dec`` is the block built from commit 8f5912e, with the RTL frozen at commit 830893a.
It brings the power on the workload from 46.2 mW to 27.2 mW at the typical corner by clock gating, against the
goal of at most 40.0 mW, and holds every other target of release 1.0. Release 1.0 stays buildable from its own
commit, 0259ff6.

Status
~~~~~~

**The block is signed off.** ``signoff run --release`` on the build of the closure run of release 1.1 gave
SIGNOFF PASS with 30 checks passed and nothing open. ``make signoff`` from a clean checkout of commit 8f5912e,
with ``build/`` linked to an empty folder, gave SIGNOFF PASS with the same 30 checks, and the project's own
checks all passed in the same run (run record Closure run of release 1.1).

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* Every register group is clocked only in the cycles in which it loads (mineola-dec specification, section
  Clock gating). Synthesis infers a clock gate for every enable shared by four register bits or more, and the
  RTL gates the SRAM capture registers, the port and write data registers, the output stage and the passes of
  the key-equation unit in which rings R and G neither change nor are read.
* The locator store keeps sigma in place and reads it through a rotating one-hot token, instead of turning a
  ring of 792 flops every cycle.
* Every clock gate is open while the core reset is asserted.
* Leaf clusters of the clock trees are filled to the fanout limit with a higher slew aim, and the tree has
  1,864 buffers instead of 2,040.
* SRAM capture registers are placed at their macro's output pins, and a scan chain no longer passes from a
  synchronizer into the lockup latch.
* The outline is fixed at that of release 1.0 (2,323.0 x 1,176.5 um).
* The hand-off SPEF comes from OpenRCX with the kit's rules at each corner, and the views check holds the
  models to timing on that extraction. The views of release 1.0 came from the router's extraction, with a tenth
  of the LEF's via resistance, and their input hold figures were up to 128 ps optimistic against sign-off's
  parasitics (run record Hand-off parasitics from OpenRCX).

The ports behave cycle for cycle as in release 1.0 with scan_en and test_mode low. With test_mode high in a
capture cycle, the registers behind a gate that test_mode opens load where release 1.0 would have held or
turned them.

Signed-off figures
~~~~~~~~~~~~~~~~~~

Every figure below comes from the closure run of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Check
     - Result
   * - Setup, func, slow / typical / fast
     - +2.008 / +3.106 / +3.679 ns at 8.70 ns
   * - Setup, shift, slow / typical / fast
     - +2.821 / +5.130 / +6.365 ns at 40.0 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.198 / +0.114 / +0.060 ns
   * - Latency and rate (bench)
     - 28,229 cycles for every frame, 7,974 decapsulations per second
   * - Bench, gate-level simulation, equivalence, RTL match
     - Passed
   * - Coverage
     - 99.7% of lines, 99.6% of branches
   * - Mutants
     - 26 of 30 caught (bar 26), 15 of 20 in control logic (bar 14)
   * - Crossings, structure, constraints and exceptions
     - Passed
   * - DRC (main and extra rules), LVS, antennas, router
     - 0, clean, 0, 0
   * - Power and static IR drop
     - 27.2 mW at typical (goal at most 40.0), 0.05% (0.60 mV) with feeds at a modelled 300 um chip grid
   * - Size and die area
     - 28,039 cells after synthesis (limit 48,000), 2,733,010 um2 (goal at most 2,740,000)

Views
~~~~~

``make views`` wrote the views into ``build/views`` with the manifest below, and ``make check-views`` held them
to the layout. The GDS records its write time, so its checksum changes with every build, while the other views
rebuild bit for bit.

::

    # mineola_dec views of commit 8f5912e23e9820dc92268601522d4a36edc35f0d
    c0a1f6a6d9800a21524abb539d7028af817f833ff156a633f594bd1164bde788  mineola_dec.gds
    32cf08c92ea5225331012b1a2306978e891e5f5c860722c5c007f8df2cc0c8ff  mineola_dec.lef
    aed21dd2b2cdb00a8e7a585ff2c0243b45165e9c54ddd4a6fc2ca9903bb1307a  mineola_dec.v
    cda9a699f9a622e6df1f7f7730d0e865aa2d25d434ece5c6347eb897a9badfa0  mineola_dec.sdc
    37b5ae1bf8c76f8779862f14b5c8666d7106e3a8ece227eba85e9e97ec518950  mineola_dec_slow.lib
    dabe620dc2b54eaaa586ee53b9a921f4b3560037ccc3248da3beca0feacf5c64  mineola_dec_fast.lib
    b88308c29cc877deb5fe4f25b29298955f295c9f5529aa6913d5b93fba908a51  mineola_dec_slow.spef
    2f27028b0e325640c00a7bc3a449a23768d28fccddee9b53de3e923a405ffa9d  mineola_dec_fast.spef

Known weaknesses
~~~~~~~~~~~~~~~~

What is not checked or rests on a model, such as the IR-drop feed model, the density rules left to the chip and
the few timing arcs that the models give more pessimistically than the sign-off timer, is listed in the README and
described in mineola-dec verification (section Known weaknesses).

Release 1.0
-----------

Release 1.0 of ``mineola_dec`` is the block built from commit 0259ff6, with the RTL frozen at commit e70b3ed.
Its routed layout is bit for bit that of commit 3ebd89f, on which the earlier whole sign-off runs were made.

Status
~~~~~~

**Release 1.0 was not signed off.** ``signoff run --release`` on the build of its closure run gave
SIGNOFF FAIL with 29 checks passed, because the mutant check catches 25 of 30 mutants against a bar of 26 and a
release allows no open item. Release 1.0 is therefore handed over as the best routed layout, not as a signed-off
block.

``make signoff`` from a clean checkout of commit 0259ff6, with ``build/`` linked to an empty folder, ended in
SIGNOFF OPEN with 29 checks passed and the mutant check open (run record "Closure run"). The project's own
checks all passed in the same run.

Signed-off figures
~~~~~~~~~~~~~~~~~~

Every figure below comes from the closure run.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Check
     - Result
   * - Setup, func, slow / typical / fast
     - +1.754 / +3.098 / +3.651 ns at 8.70 ns
   * - Setup, shift, slow / typical / fast
     - +4.978 / +6.367 / +7.155 ns at 40.0 ns
   * - Hold, func and shift, slow / typical / fast
     - +0.206 / +0.118 / +0.059 ns
   * - Latency and rate (bench)
     - 28,229 cycles for every frame, 7,974 decapsulations per second
   * - Bench, gate-level simulation, equivalence, RTL match
     - Passed
   * - Coverage
     - 99.7% of lines, 99.6% of branches
   * - Crossings, structure, constraints and exceptions
     - Passed
   * - DRC (main and extra rules), LVS, antennas, router
     - 0, clean, 0, 0
   * - Power and static IR drop
     - 46.2 mW at typical, 0.05% (0.63 mV) with feeds at a modelled 300 um chip grid
   * - Size and die area
     - 32,050 cells after synthesis (limit 48,000), 2,732,980 um2 (goal at most 2,740,000)

Open items
~~~~~~~~~~

``tb/pending`` holds the one open item.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Item
     - Figure
     - Cause
   * - Mutants
     - 25 of 30 caught, bar 26 (control logic 17 of 20, bar 14)
     - Two survivors, an inverted BIST address bit of key bank 3 and the stuck test enable of Horner cell 0's
       clock gate, are cases that the sign-off command's set-aside rule names. Its analysis of both ended
       undecided at the prover's CPU limit, so the row is marked as a fault of the command. Own checks hold
       the rules behind them: the BIST unit testbench checks the March C- order and A_BIST_CLK at every
       macro, and the scan shift fails with that gate's test enable tied low. The other three survivors change
       no output under inputs that the interface allows.

Views
~~~~~

``make views`` wrote the views into ``build/views`` with the manifest below, and ``make check-views`` held them
to the layout. The GDS records its write time, so its checksum changes with every build, while the other views
rebuild bit for bit.

::

    # mineola_dec views of commit 0259ff69cd9263f21efaa96a1593f421b85cc332
    53f427dd74daf2b0dd03a106a0785546f96bd7be7d52c6dc401567449daf7b43  mineola_dec.gds
    977e99b72baba9965a192883a49d180221d4c32cf27008f6576c6cf2fdfce67a  mineola_dec.lef
    07ff08daf2b65c5ba7d4cff3953c23997ed586b2cfd91f078d1146c58128ada1  mineola_dec.v
    da641409be25981b9d67d45e7c4618fbeea95e5f9ef10441e07958405471dea0  mineola_dec.sdc
    7957a051a95d664900f50fa0d0e713db261644b15bf553feeeabb6eeb6e5b68e  mineola_dec_slow.lib
    9468883413c4416869a138f5e686a98aa2918077bef65b72359b6aaea9dedbfd  mineola_dec_fast.lib
    9fc79ac9df7a0e510c251e4bfd36241a67f46f84bdeab7d1b04cc72dac6067ee  mineola_dec_slow.spef
    13a704447c11dd0746f5daee9ff900cae05e7e0c91e19e8223be8ed37a1ddd74  mineola_dec_fast.spef

The slow models are at 1.08 V and 125 C. The fast models have the cells at 1.32 V and -40 C and the SRAM macros
at 1.32 V and -55 C, the nearest that the kit provides. The integration notes (mineola-dec integration) give how
to use them and what they leave out.

Tools
~~~~~

The versions of the tools that synthesize, lay out, simulate and check equivalence are listed in
``tools/README.rst``. The open tools of this release were OpenROAD 26Q2, KLayout 0.30.8 and Verilator 5.046,
and the sign-off command was version 1.6d.

Known weaknesses
~~~~~~~~~~~~~~~~

What is not checked or rests on a model, such as the IR-drop feed model, the density rules left to the chip and
the extraction that the views share with the router, is listed in the README and described in mineola-dec
verification (section Known weaknesses).
