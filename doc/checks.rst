Own checks
==========

The sign-off command judges timing, power, layout and the testbench. A few targets of the specification are
outside what it measures, and these are covered by the block's own checks. They run on the final layout and
its netlist, after the flow. ``make checks`` runs them all on the layout of release 1.1, with their files in
``build/checks``, again on the ECO layout of release 1.2, with the scan capture check added and their files
in ``build/eco/checks``, and on the layout of the 150 MHz grade, with the scan capture check, the power
breakdown at 6.667 ns and the comparison of its LEF with release 1.2's, and their files in
``build/g150/checks``. On the layout of the compact derivative (``make checks-compact``) they run with the scan
capture check, the power breakdown, the floorplan check of the placed and routed layouts with the derivative's
own figures and its bad input, and the slew limit on the whole clock tree, with their files in
``build/compact/checks``. ``make checks`` also runs the clock tree's bad input once, on the grade's layout, and the checks of the clock
ECO and decap configurations (sections Clock ECO configurations and Decap configurations). Each
prints one summary line with its figure, and exits non-zero on a miss and on any input that it cannot read or
parse. A missing file, section or report line is a failure, never a pass.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Target
     - Check
     - Reads
     - Limit
   * - ``xprop``, ``xprop-final``
     - Four-state start-up
     - RTL, synthesized and final netlists, cell and SRAM models
     - No control output unknown after both resets
   * - ``scan-shift``
     - Scan shift
     - Final netlist, the stitcher's chain lengths, ``flow/settings.tcl``
     - Every chain shifts a pattern in exactly its length
   * - ``scan-capture``
     - Scan capture (ECO layout)
     - Final netlist, the stitcher's chain lengths, ``flow/settings.tcl``
     - Every flop behind a closed clock gate holds in capture, every other flop loads
   * - ``check-fanout``
     - Broadcast fanout
     - Final DEF, cell and macro LEFs
     - At most 16 loads for each broadcast and phase-control register
   * - ``check-clock``
     - Utilization and clock latency
     - Final DEF and SPEF, Liberty at slow and fast
     - Clock slew of at most 150 ps at every register and macro clock pin, at the slow and fast corners in func
       and shift mode. For the 150 MHz grade, SRAM clock leads of at least 0.94 ns (key banks, slow) and
       0.34 ns (every macro, fast). For the compact derivative, 150 ps at every pin of the clock tree as well,
       and for the clock ECO configurations also on the views' SPEF
   * - ``g150-lef``, ``clock-eco-lef``, ``g150-clock-eco-lef``
     - LEF of the 150 MHz grade and of the clock ECO configurations
     - The configuration's and release 1.2's LEF views
     - Equal line for line, apart from the pins' antenna data
   * - ``clock-eco-margins``, ``g150-clock-eco-margins``
     - Margins of the clock ECO configurations
     - The start and ECO layouts with their views' SPEF, Liberty at slow and fast, both modes' constraints
     - None. A before-and-after table only
   * - ``check-decap``
     - Decap capacitance (decap configurations)
     - Final DEF, LEFs, per-instance power of ``make power``
     - Decap capacitance at least 5 times the switched capacitance of one cycle
   * - ``check-current``
     - Grid current density
     - Segment currents of the sign-off run, final DEF, LEFs
     - DC current limits of the technology LEF
   * - ``check-tm2``
     - TopMetal2
     - Final GDS, the kit's layer map
     - No TopMetal2 shape, and rule TM2.bR
   * - ``check-floorplan``, ``check-route``
     - Floorplan and scan targets
     - Placed or routed DEF, LEFs, the flow's settings. For the compact derivative also its settings file, its
       synthesized netlist and release 1.2's floorplan
     - Outline, utilization, macros, pin sides, layers and chains as the settings give them. For the compact
       derivative also its starting utilization, placement density and padding, and each edge's pin order
   * - ``congestion-picture``
     - Congestion picture (compact derivative)
     - Placed DEF, route guides of the first global route, LEFs, the flow's settings
     - None. Figures and a picture only

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.py`` holds the placed design (``make check-floorplan``, part of CI) and the routed one
(``make check-route``) to the floorplan and scan targets, reading the DEF, the LEFs and the flow's settings. It
checks the outline and its aspect ratio, the utilization at synthesis and after placement, the macros (count,
fixed, inside the core, on the manufacturing and cell grids, unrotated, pins facing their logic, halos and the
channels around the ciphertext buffer), the pin sides of every port, the routing layers in the settings, and
the eight chains (each from its scan_in to its scan_out, in one clock domain or changing once through a lockup
latch, every scan flop on a chain, lengths balanced). It prints a PASS or FAIL line for each item and exits
non-zero on any FAIL.

On a copy of the placed DEF of the second sign-off run with key bank 1 turned to R90, it failed two items
(``u_key_bank1.u_macro unrotated (R90)`` and its pin side) and exited 1. Earlier it was also seen to fail on a
ciphertext buffer pushed against a bank row, a pin moved to the wrong edge, a cut chain and a broken lockup
latch.

For the compact derivative, make gives the check the derivative's own figures (``CHECK_FLOORPLAN_EXTRA``), in CI
(``make compact-ci-flow``) and in ``make checks-compact``, which runs it on the placed and the routed layout. The
115 MHz releases and the 150 MHz grade leave these options unset.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Option
     - Item
   * - ``--overrides flow/compact.tcl``
     - The values of the derivative's settings file take the place of the defaults before any other item is
       checked, as the flow applies them stage by stage. A line that cannot be read, or a setting that two
       stages give different values, fails. The outline and the utilization ceiling (``UTILIZATION_MAX``, 77%
       instead of 65%) are then the derivative's.
   * - ``--synth-netlist``, ``--start-utilization 65``
     - The cells and macros of the derivative's synthesized netlist, at their LEF sizes, fill 65% of the placed
       DEF's core, within 0.5 points
   * - ``--place-density 0.76``, ``--place-padding ''``
     - ``PLACE_DENSITY`` is 0.76 after the overrides, and ``PLACE_PADDING`` pads no cell
   * - ``--pin-order-def``
     - The signal pins of each edge, in their order along it, are those of release 1.2's floorplan
       (``build/flow/1_floorplan.def``, which release 1.2 shares with release 1.1). A missing pin, a pin from
       another edge and the first pin out of order are named.

On the derivative's placed layout (run compact_signoff) the starting utilization was 65.0% (0.637 mm2 of cells and
0.707 mm2 of macros over a core of 2.067 mm2), the placed cells and macros filled 73.4% of the core, and the
west, east, north and south edges held 136, 68, 89 and 27 pins in release 1.2's order.

``make compact-check-floorplan-bad`` copies the derivative's placed DEF to ``build/compact/checks/floorplan-bad``,
lets the two southernmost key_tdata pins of the west edge trade places, and runs the check on the copy. The target
passes only when exactly two pin positions changed and the check exits 1 with the west edge's pin order as its
only failure. On the placed layout of run compact_signoff key_tdata[50] and key_tdata[37] traded places, and the
check reported::

    FAIL west edge: 136 signal pins in the order of build/flow/1_floorplan.def, first out of order: key_tdata[37] is pin 70 along the edge, where build/flow/1_floorplan.def has key_tdata[50]

Congestion picture
------------------

A global route right after the first global placement (``PLACE_GLOBAL_ROUTE``, which only the compact derivative
sets) writes its route guides to the placement reports. ``scripts/congestion_png`` reads them with the placed DEF
and the LEFs (``make compact-congestion-picture``, which writes ``build/compact/flow/congestion.png``). For each
routing layer it counts the nets whose guides cross each gcell edge in the layer's direction, and divides by the
tracks that the edge keeps after the router's layer adjustment (``ROUTING_LAYER_ADJUSTMENT``) and after the
tracks that a macro obstructs. Each core gcell outside the macros takes the colour of its most used edge on
Metal2 to Metal5: white for 0, yellow for 0.5, red for 1.0 and magenta above 1.0. The macros and the box of the
key-equation unit's cells are framed.

The script prints the guides, tracks and demand of each layer, the share of core gcells above 90% and above 100%,
the ten most used edges, and the mean usage in the key-equation unit's box and over the core. These figures
judge a floorplan before any detailed routing and have no limit, so the picture is not a pass or fail check and
no list of checks runs it. It exits non-zero only when an input cannot be read or leaves nothing to map. The run
record Layouts of the compact derivative shows the pictures of runs compact_first and compact_signoff.

Four-state start-up
-------------------

The testbench ``tests/xprop/xprop_tb.sv`` starts the design with every register and memory unknown, holds
the inputs idle (no valid, no AHB transfer, scan and BIST off, err_tready high) and asserts both resets from
time zero for their minimum length: hresetn for 4 hclk cycles, then released on an hclk edge, and core_rst_n
for 8 core_clk cycles and 4 hclk cycles, released between core_clk edges. The clocks run at 115 MHz and
50 MHz, the second a third of its period late. For the 400 core_clk cycles that follow, the control outputs
are sampled on the falling edge of each clock.

.. list-table::
   :header-rows: 1

   * - Output
     - Bits
   * - key_tready, ct_tready
     - 2
   * - err_tvalid, err_tlast, err_reject
     - 3
   * - hreadyout, hresp, irq
     - 3
   * - bist_done, bist_fail[6:0]
     - 8

A run fails on any unknown or floating sample of these 16 bits, naming each output at its first unknown
sample. The simulator runs with the kit's cell and SRAM models in place and with specify blocks off, so
every delay is zero. ``xprop`` covers the RTL (with the cell model of the clock gate) and the synthesized
netlist, and ``xprop-final`` the final netlist. The simulator command is set in ``tools/xprop.mk``.

The check was seen to fail on a copy of the synthesized netlist in which the irq register had its reset pin
tied high and its D input fed from its own output: the run reported ``irq = x`` at the first sample and 573
unknown samples. With both resets held inactive, the RTL run reported 13 of the 16 bits unknown.

Scan shift
----------

``scripts/scan_shift`` reads the chain lengths from the lines ``scan: chain N has M cells`` that the stitcher
in ``flow/scan.tcl`` writes to the placement log, and the chain count, scan flop cells and lockup latch cell
from ``flow/settings.tcl``. A lockup latch (``scan_lockup_N`` on chain N) is transparent while its clock is
low, so it passes its bit within the same cycle and is taken off its chain's length. The flops of all chains
must add up to the scan flops in the netlist, so that no flop is left out of a chain.

The testbench ``tests/scan/scan_shift_tb.sv`` drives core_clk and hclk from one 25 MHz clock, holds scan_en
and test_mode high and both resets inactive, and shifts a random bit stream into every scan_in for twice
the longest chain plus 16 cycles. Outputs are read and inputs changed a quarter period after each rising
edge. For a chain of length L, the bit applied before edge k must appear at scan_out after edge k + L - 1.
Because every flop starts unknown, scan_out must also stay unknown until then, which proves the length
exactly. The pattern passes through every flop of every chain. The run uses the kit's models with zero
delays, like the start-up check.

The check was seen to fail on a copy of the netlist with one SCD pin tied low (chain 1: 343 known bits before
the first shifted bit and 498 wrong bits), and on a log without chain lines.

Every clock gate takes scan_en on its test-enable pin (release 1.1: scan_en or test_mode), so every register
behind a gate must shift in the shift mode. ``make scan-shift-bad`` copies the final netlist to ``build/checks/scan-bad``, ties the SCE pin
of one clock gate to 0, by default that of Horner cell 0 (``u_eval.g_cell[0].u_cell.u_gate.u_cell``), and runs
the scan shift on the copy. ``SCAN_BAD_GATE`` names another gate. The target passes only when exactly one pin
was changed and the run fails with wrong or early bits. In the final netlist of release 1.0 the Horner cell's
gate clocked 82 scan flops, and all 1,142 compared bits of chains 0 and 1 were wrong on the copy. On the final
netlist of release 1.1, tying the gate of the key-equation unit's ring R (``u_keyeq.u_r_gate.u_cell``) made
chains 3 to 7 fail with 1,145 or more wrong bits each, and tying a gate that synthesis inferred
(``u_syn.clockgate$_1``) made chain 0 fail with 1,145 wrong bits. On the ECO layout of release 1.2 the target
runs as part of ``make checks`` (figures in the run record ECO of release 1.2).

Scan capture
------------

``scripts/scan_capture`` gives one capture edge with test_mode high between two full shifts and checks every
scan flop against the clock gates in front of it. From release 1.2 the test enable of every gate is scan_en,
so in capture a gate is open only while its GATE input is 1.

The script takes the chain order from the netlist. From each scan_in it follows the scan path through buffers,
delay cells, inverters and the lockup latch to scan_out, and the flops found must give the chain lengths of
the placement log, with every scan flop on a chain. From each flop's clock pin it follows the clock back to
core_clk or hclk and lists the gates on the way, up to two in cascade. A gate named ``u_cell`` is one of the
RTL's clock gate wrappers, and one named ``clockgate$N`` was inferred by synthesis. Any other cell on a clock
path, an inverted clock or a gate of neither kind fails the check. The chain order and the pins to be read are
written to an include in the build folder.

The testbench ``tests/scan/scan_capture_tb.sv`` drives both clocks from one 25 MHz clock, holds test_mode high
and both resets inactive, and shifts a random pattern into every chain. scan_en falls a quarter period after
the last shift edge. An eighth of a period before the capture edge the testbench reads every D, Q and GATE pin
and checks that each flop holds its shifted bit. scan_en rises a quarter period after the capture edge, and
the chains are shifted out. A flop behind a gate whose GATE is 0 must keep its shifted bit, and every other
flop must load the D read before the edge. A flop is observable when its D is known and differs from the
shifted bit. A flop that must load an unknown D (behind an SRAM output) is counted and not compared.

The check fails on any wrong flop, on a shifted bit not in place before the capture edge, on an unknown GATE
that decides a flop, and when the run has no observable flop behind a closed RTL gate, behind a closed inferred
gate or behind an open gate. A missing file, a chain length that differs from the log, a simulator that exits
non-zero or runs past 300 s, and output without the testbench's summary lines fail it too. A run takes about
7 s. The figures below are those of seed 1 on the ECO netlist (run record ECO of release 1.2).

.. list-table::
   :header-rows: 1

   * - Class
     - Flops
     - Observable
     - Unknown D
     - Wrong, release 1.2
     - Wrong, release 1.1
   * - Closed RTL gate
     - 2,175
     - 1,013
     - 85
     - 0
     - 1,098
   * - Closed inferred gate
     - 957
     - 440
     - 0
     - 0
     - 440
   * - Open gate
     - 5,408
     - 2,579
     - 64
     - 0
     - 0
   * - No gate
     - 477
     - 153
     - 0
     - 0
     - 0

``make scan-capture-bad`` runs the check on the final netlist of release 1.1 (``build/flow/5_final.v``), whose
gates are all open in capture, and passes only when the run fails and every wrong flop is a held flop that
loaded (1,538 of them). The check was also seen to fail on a copy of the ECO netlist with the SCE pins of the
bank arbiter's 117 flops tied high (63 flops wrong), on a placement log with one chain a cell short, on a
missing netlist, on a simulator that did not start and on a run cut off after 2 s.

The expectations come from the netlist's own GATE values, so the check tests the test enable and the gate
latches in capture, not whether each enable is the right function. The simulation has no delays and says
nothing about capture timing.

SRAM BIST pins
--------------

The BIST unit testbench ``tests/unit/bist_tb.sv`` (``make unit-bist``) runs the BIST on the four key banks, the
ciphertext buffer and the two error buffers in their wrappers, with the kit's SRAM models. Besides the fail bits
and the guard cycles around A_BIST_EN, it watches the BIST pins of all seven macros. On every falling core clock
edge with A_BIST_EN and A_BIST_MEN high, the address, A_BIST_WEN, A_BIST_REN and, for a write, A_BIST_DIN must
be the next step of March C- over the macro's whole address range, first on the solid and then on the
checkerboard background. When A_BIST_EN falls, each macro must have seen 20 operations per word. A_BIST_CLK of
every macro is compared with the core clock 2 ns after each clock edge. This holds the March C- order of the
interface description (section SRAM BIST) and the rule that A_BIST_CLK takes core_clk. Neither fault can be seen
at the block's ports, because a march in another address order or on the falling edge still passes on
fault-free macros.

``make unit-bist-bad`` builds the testbench twice more, each time with a copy of one wrapper under ``build/`` in
place of the real one. The first copy is the key bank with bit 0 of A_BIST_ADDR inverted, and the second is the
ciphertext buffer with A_BIST_CLK inverted. The target passes only when each build runs and stops on the monitor
of the changed pin. It reported ``macro 0: step 0 of the march has A_BIST_ADDR 1`` and ``macro 4: A_BIST_CLK
is 0 while the core clock is 1``. The testbench without these monitors passed both copies.

Broadcast fanout
----------------

``scripts/check_fanout.py`` selects registers by the name patterns listed at its top, which cover the read
token, load strobes, output pair and phase controls of the locator store, the evaluation array's own phase copies,
the per-cell copies of the coefficient pair and phase controls, and in the key-equation unit the
per-multiplier copies of the pass constants, the swap and extra terms, the mux selects and the beat tokens.
A pattern that matches no register fails the check, so that a renamed register cannot drop out unseen.

From each register output the nets are followed through every buffer, inverter and delay cell
(``sg13g2_buf_*``, ``sg13g2_inv_*``, ``sg13g2_dly*``) to the final sink pins, and each sink pin or output
port counts as one load. Antenna diodes are not loads. The scan input of the next flop in a chain is a load
like any other. A register with more than 16 loads is a miss, and the worst 40 are listed.

The check was seen to fail on a DEF in which one pattern's registers had been renamed, and on a missing DEF.

Utilization and clock latency
-----------------------------

``scripts/check_clock.tcl`` runs in an OpenROAD session, once per corner, on the final DEF with the SPEF of
the flow (or extracted afresh when no SPEF is given). Utilization is the area of every placed cell and macro,
fill and decap cells aside, over the core area. The functional constraints are read with propagated clocks
and their derates removed, so that the latency is the tree's own delay. For every register clock pin of
core_clk and hclk (flops, latches and SRAM clock pins) the latency is the earlier of the rise and fall
arrivals. The check reports the shortest and longest latency with their pins, and the skew between them,
and writes every pin's latency to ``build/checks/clock/latency_CORNER.tsv``.

The check also reports each SRAM clock pin's lead over the mean latency of the core registers' clock pins, and
the two clocks' register means and their difference. A floor for the lead applies where make gives one
(``CLOCK_LEAD_MIN_slow`` and ``CLOCK_LEAD_MIN_fast``, as pairs of an instance pattern and a lead in ns). The
150 MHz grade sets 0.94 ns for the key banks at the slow corner, the 0.99 ns of its read path without the 5 %
derate, and 0.34 ns for every macro at the fast corner, from the macros' input hold (specification, section
Speed grade of 150 MHz). The 115 MHz releases set none.

There is no limit on the latency. The check fails when a clock is missing from the constraints, when it reaches
no register clock pin, when a pin has no arrival, or when a lead is under its floor. It was seen to fail with
constraints that define core_clk alone, on a missing DEF, and on the grade's layout with a key bank floor of
1.05 ns::

    clock: FAIL, SRAM clock lead under its floor: u_key_bank1.u_macro/A_CLK 1.048 ns under 1.050 ns, ...

The check runs at the slow and fast corners in func mode, and again with the shift constraints, and reports
in each the worst slew at the 9,025 register and macro clock pins and at every pin of the clock nets (tree
buffers, clock gates, SRAM clock buffers). The clock pins must stay within 150 ps, sign-off's limit, which
sign-off applies at the typical corner only. On the layouts of releases 1.1 and 1.2 the clock pins reach
128.0 ps at slow and 57.6 ps at fast, and on the 150 MHz grade 130.3 and 58.4 ps. The slew limit was seen to fail
at 120 ps::

    clock: FAIL, clock slew 130.3 ps at u_eval.g_cell[3].u_cell.a2[0]$_DFFE_PP0P_/CLK, over 120.0 ps

The 115 MHz releases and the 150 MHz grade keep this check of the clock pins only. The pins inside their trees
have no limit of their own beyond the kit's, which sign-off's electrical check applies, and their slews stay known
weaknesses of those layouts. At the slow corner 23 pins inside the tree of releases 1.1 and 1.2 exceed 150 ps, the
worst sram_clock_buffer_0/A at 227.9 ps, and 35 inside the grade's tree, the worst clkbuf_leaf_60_core_clk/A at
448.5 ps behind an sg13g2_buf_2 of the tree.

The compact derivative holds every pin of its clock tree to the same 150 ps (``CLOCK_TREE_SLEW=1``, which make
sets for the derivative alone). In each session the timer traces the nets that each clock reaches from its
source through buffers, inverters and clock gates in the mode at hand, and every pin on those nets, drivers and
loads alike, must stay within the limit. A clock that reaches no net and a pin without a slew fail the check. The
option also prints each clock's insertion delay (shortest, mean and longest latency) and skew over its register
clock pins, without the macros, whose clocks lead on purpose. On the derivative's layout (run compact_signoff) the
13,296 pins of 2,134 clock nets passed in all four sessions, with the same figures in both modes::

    clock (slow, func): core_clk insertion delay min 1.589 ns, mean 1.753 ns, max 1.941 ns, skew 0.351 ns at 8933 register clock pins
    clock (slow, func): tree slew PASS, 13296 pins of 2134 clock nets within 150.0 ps, worst 125.1 ps at u_eval.clockgate$_3/CLK

At the fast corner the worst pin was clkbuf_3_0_0_u_keyeq__00392_/A at 81.7 ps, and the core_clk skew 0.146 ns.

``make check-clock-tree-bad`` runs the check with the tree slew on the final layout of the 150 MHz grade, at the
slow corner in func mode with the grade's period and the parasitics of its ECO stage, and passes only when the
check exits non-zero on the tree slew. ``make checks`` runs it once. On the grade's layout (run g150_signoff) it
failed on 35 pins over 150 ps, the worst clkbuf_leaf_60_core_clk/A at 448.5 ps.

LEF of the 150 MHz grade
------------------------

``make g150-lef`` compares the grade's LEF view with release 1.2's, line for line, without the lines of the
pins' antenna data (ANTENNAPARTIALMETALAREA and the like), which describe the metal and diodes that each pin
reaches inside the block and so follow each layout's routing. Outline, pins, their shapes and layers,
obstructions and supply pins must be the same, so that the chip can place either grade. It was seen to fail on
a copy of release 1.2's LEF with the pin bist_done moved by 10 um::

    < RECT  1687.5 0 1687.7 0.72 ;
    > RECT  1677.5 0 1677.7 0.72 ;
    LEF of the 150 MHz grade differs from /tmp/lefbad/mineola_dec.lef

Clock ECO configurations
------------------------

``make checks`` also runs the checks of the two clock ECO configurations of release 3.1 (``make
checks-clock-eco`` and ``make checks-g150-clock-eco``), with their files in ``build/clock_eco/checks`` and
``build/g150_clock_eco/checks``. These are the checks of release 1.2, scan capture included, with the power
breakdown, on the ECO's layout, followed by the margins table and the LEF comparison below. The 150 MHz
configuration keeps the grade's SRAM lead floors.

The clock check holds every pin of both trees to the specification's clock transition limit of 150 ps
(``CLOCK_TREE_SLEW=1``) at the slow and fast corners in func and shift mode, first on the flow's extraction, the
SPEF of the ECO stage, and then on the views' SPEF of each corner, which is sign-off's extraction with the corner's
capacitance unit (``CLOCK_VIEWS_CHECK=1``, targets ``check-clock-views-*``). That makes eight sessions. Every
session with the tree slew prints its ten worst tree pins. Two more inputs serve the clock ECO stage, which runs
the check at the slow corner in func mode to measure each round:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Input
     - Use
   * - ``CHECK_TREE_LIST``
     - A slew in ns. Every tree pin over it is printed, whether the check passes or fails. The stage gives its
       aim of 0.130 ns.
   * - ``CHECK_SDC``
     - One or more constraints files, read in order. make gives the file that it writes for each mode of a clock
       ECO configuration, the mode's constraints followed by the limit.

In run clock_eco_115 the 115 MHz configuration passed all eight sessions, worst 131.3 ps slow and 97.8 ps fast on
the flow's extraction and 141.2 and 86.6 ps on the views' SPEF. In run clock_eco_150_closed_record the 150 MHz
configuration passed all eight, worst 131.3 ps slow and 107.9 ps fast on the flow's extraction and 139.1 and
95.5 ps on the views' SPEF, lead floors included. Its first layout (run clock_eco_150) had failed the four
slow-corner sessions on one pin, sram_clock_buffer_4/A (162.7 ps flow, 158.1 ps views).

``make clock-eco-margins`` and ``make g150-clock-eco-margins`` compare the margins that a clock ECO touches
before and after it. ``scripts/clock_margins.tcl`` times the start layout with its views' SPEF and the ECO layout
with its own, in one OpenROAD session for each corner and mode with that corner alone loaded, eight sessions in
all, with the constraints and derates as sign-off applies them. Each session writes its figures to a TSV file that
ends with a line counting them, and ``scripts/clock_margins.py`` sets them side by side in
``build/clock_eco/margins/table.rst`` (and ``table.txt``), or in ``build/g150_clock_eco/margins``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Content
   * - ``setup``, ``hold``
     - Worst slack of each clock and of the block
   * - ``macro_read_setup``, ``macro_input_setup``, ``macro_input_hold``
     - Worst slack of the read into each macro's capture register, and into each macro's inputs
   * - ``macro_pin_hold``
     - Worst hold slack of each macro type and pin class
   * - ``sram_lead``
     - Lead of each macro clock pin over the core registers' mean arrival
   * - ``latency_min``, ``latency_mean``, ``latency_max``, ``skew``, ``hclk_minus_core_clk``
     - Clock arrivals at the register clock pins of each clock
   * - ``port_register_offset``, ``port_register_spread``, ``port_register_margin``
     - Largest distance of a port register from its clock's mean, the spread of the port registers, and the
       margin left against sign-off's bound for a block with macros (the larger of 3% of the period and
       500 ps from the mean)

The table has no limit, since sign-off and the clock check judge the margins. It fails when a session cannot read
the layout or constraints, finds a clock missing or ideal or a figure without a value, and when a TSV file lacks
its header or its counting line, holds a line that is not a figure or a figure twice, or lacks a figure of the
layout before. A floor can be set with ``--bound NAME[@CORNER]=FLOOR``, which make does not use. Its run on a bad
input: given an after-file cut after 40 lines, the table script stopped with "margins: FAIL, ... is incomplete (no trailer that counts its figures)" and exit 1.

``make clock-eco-lef`` and ``make g150-clock-eco-lef`` compare each configuration's LEF view with release 1.2's,
line for line without the pins' antenna data, as ``make g150-lef`` does for the grade. The 115 MHz LEF passed in
run clock_eco_115, and the 150 MHz LEF in runs clock_eco_150 and clock_eco_150_closed_record. Both targets were seen to fail with one pin of the
view (bist_done) moved by 10 um, printing the changed RECT line and "LEF of ... differs from release 1.2's"; the
view was restored and its manifest written again afterwards.

The tree slew check is seen to fail twice in release 3.1. ``make check-clock-tree-bad`` still runs the check on
the final layout of the grade, which release 3.1 leaves as release 2.0 built it, with the grade's constraints and
no limit file, and the check still fails there on the tree slew, so the target passes. In run g150_signoff it
failed on 35 pins over 150 ps, the worst clkbuf_leaf_60_core_clk/A at 448.5 ps, and its figures in the closure run
of release 3.1 are the same (35 pins, worst 448.5 ps). The clock check of the 150 MHz clock ECO configuration
failed on the first layout of that configuration (run clock_eco_150), at sram_clock_buffer_4/A, 162.7 ps on the
flow's extraction at the slow corner: "clock: FAIL, tree slew over 150.0 ps (slow, func) at 1 of 13162 pins of
2067 clock nets, worst sram_clock_buffer_4/A 162.7 ps". The stage with repeaters and the lead given back closed
that pin (run clock_eco_150_closed).

Decap configurations
--------------------

``make checks`` also runs the checks of the three decap configurations of release 3.2 (``make checks-decap``,
``make checks-g150-decap`` and ``make checks-compact-decap``), with their files in ``build/decap/checks``,
``build/g150_decap/checks`` and ``build/compact_decap/checks``. They are the checks of the clock ECO
configurations, the clock check on both extractions and the power breakdown included, with the floorplan check of
the routed layout, the capacitance check, the margins table against the start (``make decap-margins`` and the
others) and the LEF comparison below. The compact configuration's floorplan check takes the derivative's own
figures.

``scripts/check_decap.py`` (target ``check-decap``) reads the final DEF, the LEFs and the per-instance power of
``make power`` (internal, switching and leakage power of every cell at the typical corner on the workload run).
It counts the decaps of each master, multiplies them by the capacitance that make gives it
(``DECAP_CAPACITANCE``: 35.5 fF per sg13g2_decap_8 and 17.9 fF per sg13g2_decap_4), and sets the total against
the switched capacitance of one cycle, P / (V^2 f) with P the internal and switching power, V 1.2 V and f the
workload's clock. It fails under 5 times. It then gives the decap capacitance of every tile of 100 x 100 um,
each decap split over the tiles by area, beside the switched capacitance of the cells whose centre lies in that
tile, with a macro's power spread over its area. It lists the tiles under twice their own, those more than half
under a macro apart, and writes all tiles to ``tiles.tsv`` and a picture to ``tiles.png``. The listed tiles do
not fail the check. Every figure is marked as an estimate from charge, not a dynamic drop analysis. The check also
fails when a file cannot be read, a DEF has no components or an unplaced one, an instance of the power file is
missing from the DEF or has another master, a value does not parse, the power is zero, its total differs from
the power run's printed total, or a decap master has no capacitance.

``make check-decap-bad`` runs the check on the 115 MHz clock ECO's layout of release 3.1, which holds no decaps,
and passes only when the check fails there. In run decap_stage it failed with 0 nF against 165.6 pF ("decap: FAIL,
decap capacitance 0.000 nF is 0.00 times the switched capacitance of 165.6 pF, target 5 (charge estimate)").
``make
decap-capacitance`` runs the AC simulation of the two cells (``scripts/decap_capacitance.sp``) and fails unless
it gives the figures of ``DECAP_CAPACITANCE`` to 0.1 fF at the typical corner; with 34.3 fF set for decap_8 it
failed, printing "decap capacitance: FAIL, sg13g2_decap_8 gives 35.5 fF at typical, the check takes 34.3".

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Capacitance check (run decap_stage)
     - 115 MHz
     - 150 MHz
     - compact
   * - Decap capacitance, switched capacitance
     - 2.203 nF, 165.6 pF
     - 2.165 nF, 164.9 pF
     - 0.865 nF, 164.5 pF
   * - Ratio (at least 5)
     - 13.31, passed
     - 13.13, passed
     - 5.26, passed
   * - Tiles in the rows under twice their own
     - 1
     - 0
     - 26

``make decap-margins``, ``make g150-decap-margins`` and ``make compact-decap-margins`` write the margins table of
section Clock ECO configurations twice: on the views' SPEF of the start and of the decap layout, in
``build/*/margins``, and on the router's extraction written by each stage, in ``build/*/margins_flow``. The
router's extraction reads the Metal1 of the cells beside a wire and so sees the decaps' plates, where the views'
SPEF does not. In run decap_stage no figure moved on the views' SPEF, and on the router's extraction none moved by
more than 0.027 ns.

``make decap-lef``, ``make g150-decap-lef`` and ``make compact-decap-lef`` compare each configuration's LEF view
with its start's byte for byte, antenna data included, since no wire changes. All three passed in run
decap_stage.

The views check counts the instances of the hand-off netlist against the DEF's cells without fill. It first
counted only instances with a connected pin, so it failed on the 115 MHz decap layout (36,265 instances against
108,996); it now counts instances with an empty port list too, and on a copy of that layout's views with one
decap removed from the netlist it failed with "FAIL netlist: 320 ports, 108995 instances, DEF 108996 without
fill".

BIST status configurations
--------------------------

``make checks`` also runs the checks of the three ECO configurations of release 3.3 (``make checks-status``,
``make checks-g150-status`` and ``make checks-compact-status``), with their files in ``build/status/checks``,
``build/g150_status/checks`` and ``build/compact_status/checks``. They are the checks of the decap configurations:
the scan shift check reads the chain lengths that the ECO stage's log gives (seven of 1,128 cells and chain 7 of
1,140), the margins table sets each layout against its decap start (``make status-margins`` and the others), and
``make status-lef`` and the others compare each LEF with the decap start's byte for byte. The ECO stage checks its
own work as it runs and stops on the first fault: it traces every chain from scan_in to scan_out before and after
the change and requires the chains to grow by the new flops alone, requires every moved read-mux pin on the view,
and requires decap and fill to take the start's fill sites less the new cells'.

``make status-unit`` runs the register-interface bench of the patched copy, and ``make status-unit-bad`` runs the
same bench on the register interface without ``eco/bist_status.patch`` and passes only when the bench fails there
on a torn BIST_RESULT (mineola-dec verification, section Unit testbenches). Continuous integration runs both.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check (run closure_3_3b)
     - 115 MHz
     - 150 MHz
     - compact
   * - Scan shift
     - 8 chains of 1,128 to 1,139 flops, passed
     - 8 chains of 1,128 to 1,139 flops, passed
     - 8 chains of 1,128 to 1,139 flops, passed
   * - Decap capacitance, ratio
     - 2.200 nF, 13.26
     - 2.160 nF, 13.08
     - 0.861 nF, 5.22, passed
   * - Worst clock-tree pin, slow, flow's extraction and views' SPEF
     - 131.4 and 141.2 ps
     - 131.4 and 139.1 ps
     - 144.3 and 145.7 ps
   * - LEF against the decap start's
     - equal
     - equal
     - equal

Grid current density
--------------------

``scripts/check_current.py`` reads the segment currents that the sign-off run leaves in
``build/signoff/mineola_dec/ir/VDD.current.csv`` and ``VSS.current.csv``, with the same DEF. These are the
electromigration output of OpenROAD's power grid analysis (``analyze_power_grid -net NET -enable_em
-em_outfile NET.current.csv``), which was also run on its own to develop the check. The file has one row for
each resistor of the grid model.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - Node0 Layer, Node0 X location, Node0 Y location
     - First node: routing layer, position in um
   * - Node1 Layer, Node1 X location, Node1 Y location
     - Second node
   * - Current
     - Current through the resistor in A

Rows on one layer are wire segments. Their width is the width across the segment of the shape that holds
both nodes, taken from the special wiring in the DEF and the placed supply pins of cells and macros. A step
between two touching shapes, such as a cell rail and a strap of the cell's pin, takes the narrower shape.
Rows between two layers are via arrays, one row per array. The analysis joins a via to the nearest node on
each layer, which can lie a few microns outside the via, so the via of the right cut layer nearest to both
nodes (within 5 um) is taken, with its cut count from the DEF or LEF via definition.

The limit is the DCCURRENTDENSITY AVERAGE of the technology LEF, in mA per um of width for a wire and in mA
per cut for a via. A segment over its limit fails, and so do a layer without a limit, a row that cannot be
read, a header other than the one above, and a segment with current whose shape or via is not found. The
summary gives the worst wire and the worst via as a share of their limits.

The check was seen to fail on a copy of the currents scaled by five (118.5% of the Metal1 rail limit), on a
file with a row on an unknown layer and a row that was not a number, and on a missing file.

TopMetal2
---------

The specification leaves TopMetal2 to the chip, so ``scripts/check_tm2.py`` fails on any shape or text on the
TopMetal2 GDS layer, whatever its datatype. The layer number is taken from the kit's layer map
(``sg13g2.map`` of the platform), and the metal datatypes from its drawing, pin and fill entries.

The check also applies rule TM2.bR of the SG13G2 layout rules to the merged metal, so that a TopMetal2 grid
added later is judged too: where a line is wider than 5 um, no TopMetal2 line may run beside it within 5 um
over more than 50 um. The wide parts are found by shrinking the metal by just over half of 5 um and growing it
back. Spacing is then measured between all metal and the wide parts, and between the wide parts themselves,
counting only edge pairs whose projection onto each other is longer than 50 um. Power straps and rings are
metal like any other.

The check was seen to fail on a small GDS with five pairs of TopMetal2 lines: it found the pair of 6 um lines
4 um apart over 100 um and the 6 um line with a 2 um fill line 4 um away over 60 um, and passed the pairs 6 um
apart, the narrow pair and the pair side by side over only 40 um. It also fails on a missing GDS.

Views check
-----------

``scripts/check_views.py`` holds the hand-off views that ``make views`` writes to the final layout
(``make check-views``). It reads the views folder and its manifest, the final DEF, the functional and shift
constraints, the flow's settings, the kit's LEF and Liberty of both corners and the kit's OpenRCX extraction
rules. It extracts the final DEF itself with these rules in an OpenROAD session of ``scripts/check_views.tcl``,
which gives the nominal parasitics that sign-off extracts. Its timing runs in OpenSTA sessions of the same script,
one corner at a time, on this extraction with the corner's capacitance unit. The views are not remade by the
target, so a missing or changed view fails the check. Every LEF statement and every Liberty token must be
understood, and an extraction or timer session that ends early, warns or errors fails.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Compared with
   * - Manifest
     - The checksum of each of the eight views, nothing else listed, the commit line and both corner lines
   * - Netlist
     - Ports and directions of the DEF's signal pins, and its cells without the fill cells
   * - LEF
     - Class BLOCK and the DEF's outline. Every pin has the DEF's shapes, direction and use. Signal pins touch
       the edge that the flow's settings give them, on Metal3 on the west and east edges and Metal2 on the north
       and south edges. VDD and VSS lie on TopMetal1 only, inside the TopMetal1 straps of their net. Metal1 to
       TopMetal1 are obstructed over the whole outline, and nothing is drawn on TopMetal2 or TopVia2.
   * - GDS
     - One top cell of the block's name, whose extent is the DEF's outline
   * - SDC
     - No ``source``, no mean-arrival helper and no ``clock_tree_built``. As the timer writes it back
       (``write_sdc``), it equals ``constraints/func.sdc`` line for line apart from the reference pins, and each
       reference pin is a register clock pin of its clock.
   * - SPEF
     - The capacitance unit of the corner that ``flow/views.tcl`` sets, and a resistance unit of 1 ohm. The
       nets are those of the check's own extraction, and each net's total capacitance, at the corner's unit,
       and its summed resistance equal that extraction's within 0.1%. The own extraction annotates every net
       with a load when it is read with the netlist.
   * - Liberty
     - Library and cell names, and pins with the netlist's directions. The header and the manifest state the
       voltage and temperature of every library of the corner as the kit's file names give them, and the
       nominal conditions are those of the cells. The model is read by the timer with a netlist that
       instantiates the block. Its port timing is compared with the layout's as described below.

The layout's port timing is taken from the final netlist with the corner's cell and SRAM Liberty and the
check's own extraction at the corner's capacitance unit. The view's constraints are read without their port delays, driving cells and clock uncertainty.
Every port that has a budget gets a delay of zero against each clock, and paths between the two clocks are
made false. For each edge of each port a full path search gives the worst slack of every clock and check.
Setup and recovery then give the requirement as the period less the slack, hold and removal as the negated
slack, and an output's late and early clock to output as the period less the setup slack and as the hold slack.
The model is timed in the same way around a netlist that holds only the block, with the same clocks, the
constraints' output load and their 5% derates of cell delays, which apply to its clock-to-output arcs. Both
sides start from a slew of 0 at the ports.

Each input must have arcs only against the clock whose registers it reaches, and this must be the clock of its
budget. The one exception is scan_in[7], whose chain starts in the hclk domain. An input whose every check is at
an asynchronous pin has recovery and removal arcs, and one with data checks has setup and hold arcs. An input
without a budget (core_rst_n, scan_en, test_mode) and one that reaches no register have no arcs. For core_rst_n
the longest bounded path inside the block and its slack are printed. The scan ports are timed a second time with
the shift mode's case analysis, and those figures are held to the same model.

A model value that is optimistic, with less setup or hold required or a later late or earlier early clock to
output than the layout gives, can hide a miss at the chip. It may differ by 5 ps at most, the rounding of the
model's tables and their extrapolation below the first load. A pessimistic value costs the chip margin only and
may differ by 50 ps, the hold uncertainty. The models are written by the router's timer, which on some paths
gives earlier early and later late delays than OpenSTA for the same parasitics. On the final layout this makes a
few inputs pessimistic by up to 35 ps (10.5 ps on the layout of release 1.1). The check also prints the median and the largest difference of all
functional figures of each corner. The pulse-width and clock-tree arcs of the clock pins, pin capacitances,
transition limits and the LEF's antenna figures are not compared.

On the layout of release 1.1 (closure run of release 1.1), every item passed as well. The SPEF of both corners
equalled the check's own extraction on all 36,762 nets. Over the 1,138 functional figures of each corner the
median difference was 0.6 ps at the slow corner and 0.1 ps at the fast corner, the largest 10.5 ps and 6.9 ps,
both pessimistic (setup of haddr[11] against hclk), and no figure was optimistic by more than 1.6 ps.

On the layout of release 1.0, every item passed. The SPEF of both corners equalled the check's own extraction on
all 41,000 nets, with no difference in capacitance or resistance. The figures below are the largest differences
between model and layout, in ps. Recovery and removal (hresetn) were within 0.2 ps, and the scan ports in the
shift mode within 2.3 ps. Over the 1,138 functional figures of each corner the median difference was 0.6 ps at
the slow corner and 0.1 ps at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Slow, optimistic
     - Slow, pessimistic
     - Fast, optimistic
     - Fast, pessimistic
   * - Input setup (328 port edges)
     - 1.3
     - 10.1 (haddr[7])
     - 0.4
     - 6.9 (haddr[11])
   * - Input hold (328 port edges)
     - 0.6
     - 34.7 (ct_tvalid)
     - 0.2
     - 15.1 (ct_tvalid)
   * - Clock to output, late (240 port edges)
     - 0.0
     - 2.3
     - 0.0
     - 1.3
   * - Clock to output, early (240 port edges)
     - 1.0
     - 2.0
     - 0.5
     - 1.0

``make check-views-bad`` copies the views, moves the pin bist_done by 10 um along the south edge in the LEF,
lowers the first value of the rising setup table of hsel in the slow Liberty by 0.1 ns, raises the first wire
resistance of the slow SPEF by 10 ohm, and lists the new checksums of the three files in the copy's manifest. It
passes only when the check fails on exactly these three items, as it did::

    FAIL LEF: pin shapes, directions and uses equal the DEF's: bist_done shapes
    FAIL SPEF slow: 41000 nets against OpenRCX on the DEF, ... resistance median 0.00% and worst 9.04% (bist_done), ...
    FAIL Liberty slow func: input setup, 328 figures, optimistic by 97.6 ps at most (hsel rise), ...
    check_views: 3 failed

The check was also seen to fail on a LEF with an unknown statement in its MACRO, on a views folder without the
fast Liberty, and on the views of release 1.0, whose SPEF came from the router's own extraction (run record
Hand-off parasitics from OpenRCX).
