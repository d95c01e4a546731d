mineola-dec integration
=======================

``mineola_dec`` is a hard block of 2,323.0 x 1,176.5 um in IHP SG13G2, with one supply domain and two
asynchronous clocks. It is placed between the key store to the west and the hash engine to the east, with the
fabric's AHB-Lite to the north and the test controller to the south. Its ports, registers and resets are
specified in the interface description (mineola-dec interface), and its design in the specification
(mineola-dec specification).

Figures that name no run come from the second whole sign-off run, on the layout of release 1.0 (commit
3ebd89f), and from the block's own checks on that layout (``make checks``, described in Own checks). Releases
1.1 and 1.2 keep that outline, pins and grid, and the figures of later layouts name their runs.

150 MHz grade
-------------

Release 2.0 adds a second grade of the block, ``mineola_dec_150``, with core_clk at 6.667 ns (150 MHz). It has
the same function, ports, registers and cycle counts, and the same outline, pins, macro placement and power grid
as release 1.2, so the chip can place either grade in the same site. Release 3.0 adds a compact derivative,
``mineola_dec_compact``, which needs a smaller site and its own LEF (section Compact derivative). The grade's
views come from ``make g150-views`` in ``build/g150/views``, with the same file names as those of release 1.2.
For the chip the grades differ in these points, with the figures of the closure run of release 1.2 and of run
g150_signoff:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.2 (115 MHz)
     - Release 2.0 grade (150 MHz)
   * - core_clk in func mode
     - 8.70 ns
     - 6.667 ns, with the same uncertainties (0.26 ns setup, 0.05 ns hold)
   * - Bound of the crossings and of core_rst_n
     - 8.7 ns
     - 6.667 ns
   * - hclk, shift mode, port budgets
     - 20.0 ns, 40.0 ns, budgets of the interface description
     - the same, in nanoseconds
   * - SDC view
     - ``create_clock -period 8.70``
     - ``create_clock -period 6.667``, otherwise the same constraints with the grade's reference pins
   * - Liberty views
     - the grade's own arcs at the slow and fast corners
     - the grade's own arcs, written from its layout in the same way
   * - LEF
     - outline, pins, obstructions and supply pins of release 1.1
     - the same, line for line, apart from the pins' antenna data (``make g150-lef``)
   * - GDS, netlist, SPEF
     - release 1.2's
     - the grade's own
   * - Mean clock arrival at the core_clk registers, slow / typical / fast
     - 1.854 / 1.176 / 0.784 ns
     - 1.914 / 1.230 / 0.842 ns
   * - Mean clock arrival at the hclk registers, slow / typical / fast
     - 1.903 / 1.191 / 0.808 ns
     - 1.860 / 1.166 / 0.794 ns
   * - Largest distance of a port register from its clock's mean, core_clk / hclk, slow
     - 0.130 / 0.013 ns
     - 0.076 / 0.017 ns
   * - Power on the workload at the typical corner
     - 27.2 mW at 8.70 ns
     - 35.3 mW at 6.667 ns
   * - Decapsulations per second
     - 7,974
     - 10,405

The antenna data of a pin (the metal area that it reaches inside the block and the diode area behind it) follow
each layout's own routing, so a chip's antenna check must read the LEF of the grade that it places. Every other
line of the two LEFs is the same, so pins, blockages and the hookup of the supplies do not change with the grade.

The grade's port budgets are those of the 115 MHz releases, so at 6.667 ns they leave less time to the chip: a
west-stream input budget of 3.9 ns counts from the core registers' mean arrival, as before. The tightest port path
inside the grade is scan_in[7] into the first flop of chain 7, an hclk synchronizer, which is idle in func mode;
it meets the 6.667 ns crossing bound with 0.091 ns to spare, so in func mode the chip must not take more than the
3.9 ns budget on scan_in[7] either.

These figures of the grade rest on a model rather than on the layout alone: power and IR drop use the typical
corner and a workload simulated without cell delays; the SRAM macros' timing, power and pins come from the kit's
abstract views (Liberty and LEF, no internal paths), whose fast views are at -55 C; the IR drop rests on a
modelled chip grid (section Feed model and IR-drop budget); and the Liberty views are abstracts of the block
whose arcs were checked against the layout's own timing (Own checks, section Views check).

Compact derivative
------------------

``mineola_dec_compact`` (release 3.0) is a derivative of the block for chips that are short of area. It
implements the RTL of release 1.2 at 115 MHz with release 1.2's clocks, modes, ports, SRAM macros and
constraints, in a die of 2,063.65 x 1,046.95 um. That is 2,160,538 um2, or 20.9% less than the 2,733,010 um2 of
release 1.2. The core is 2,033.28 x 1,016.82 um with its lower-left corner at (15.36, 15.12) um. The sizes are
derived in the specification (mineola-dec specification, section Compact derivative). The derivative's figures
below come from its sign-off run compact_signoff and from its views, unless another source is named.

``make compact-views`` writes the derivative's views to ``build/compact/views``, with the file names and the
manifest (``MANIFEST.sha256``) described in section Hand-off views. Every view is the derivative's own, written
from its layout: the GDS, the LEF, the slow and fast Liberty models, the netlist, the SPEF of both corners and the
SDC. The SDC view holds the constraints of release 1.2 and differs from release 1.2's view only in the register
clock pin to which each clock's port delays refer. The views of release 1.2 stay in ``build/eco/views``. Both
sets name the macro ``mineola_dec``, so the chip must take every view of the derivative from its own folder and
none from that of release 1.2.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The chip must place the derivative's own LEF (``build/compact/views/mineola_dec.lef``), not that of release 1.2.
The macro name is the same, but the outline (``SIZE 2063.65 BY 1046.95`` against ``SIZE 2323 BY 1176.5``) and
the pin positions differ. The ports, the pin layers, the pin shapes of 0.2 x 0.72 um and the order of the pins
along each edge are those of release 1.2, and no pin changes edge. The pins are spread over the shorter edges,
each mapped from its region in release 1.2's floorplan (mineola-dec specification, section Compact derivative),
and neighbouring pins keep at least 0.84 um on Metal3 and 0.96 um on Metal2. The spans below are those of the pin
centres in the two LEFs, in um from the lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 32 32

   * - Edge
     - Pins
     - Layer
     - Release 1.2
     - Compact derivative
   * - West
     - 136
     - Metal3
     - y 365.82 to 692.58
     - y 338.94 to 619.92
   * - East
     - 68
     - Metal3
     - y 427.98 to 734.58
     - y 390.60 to 645.54
   * - North
     - 89
     - Metal2
     - x 1,669.92 to 2,292.00
     - x 1,669.44 to 2,033.28
   * - South
     - 27
     - Metal2
     - x 1,669.92 to 2,292.00
     - x 1,669.44 to 2,033.28

Sign-off's frozen check holds the ports and the order of the pins along each edge to release 1.2's layout
(``keep = ["ports", "pin_order"]`` in ``signoff/mineola_dec_compact.toml``), and the floorplan check holds each
edge's order as well (``scripts/check_floorplan.py --pin-order-def``). The LEF obstructs Metal1 to TopMetal1
over the whole outline and holds nothing on TopMetal2, as in release 1.2 (section Keep-outs).

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the layers, the widths and the Metal5 pitch of section Power, and only the TopMetal1 pitch changes
with the narrower core. Each net has 21 TopMetal1 straps at a pitch of 100.06 um instead of 24 at 98.28 um.
The positions below are the centre lines of the VDD and VSS pin shapes in the derivative's LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 8 9 13 33 25

   * - Layer
     - Net
     - Width (um)
     - Direction
     - Positions (um)
     - Extent (um)
   * - TopMetal1
     - VSS
     - 4.0
     - north to south
     - x = 27.36 + 100.06 k, k = 0 to 20
     - y 14.90 to 1,032.16 at least
   * - TopMetal1
     - VDD
     - 4.0
     - north to south
     - x = 35.36 + 100.06 k, k = 0 to 20
     - y 14.90 to 1,032.16 at least

The chip joins the grid from its TopMetal2 straps as in section Hookup from TopMetal2, and each TopMetal2 strap
that crosses the derivative should join all 21 TopMetal1 straps of its net.

Sign-off feeds the derivative's grid at the crossings of the 21 straps of each net with three west-to-east lines
at y = 140, 440 and 740 um, 63 points a net. The points stand in ``signoff/mineola_dec_compact.sources.toml``,
which ``scripts/power_sources.py`` writes from the floorplan. The fourth line of release 1.2, at 1,040 um, lies
above the derivative's core (which ends at y 1,031.94 um), so the straps north of 740 um are fed from the south
only. Both worst drops lie in that part of the grid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - Worst static drop in the derivative
     - 0.618 mV (0.0515%)
     - 0.649 mV (0.0541%)
   * - Where (um)
     - 1,679.57, 911.47 (u_reg_if.u_sync_status.meta[2])
     - 1,692.55, 930.10 (hold10322)
   * - Release 1.1, for comparison
     - 0.555 mV (0.046%)
     - 0.595 mV (0.050%)
   * - Limit of the specification
     - 30 mV (2.5%)
     - 30 mV (2.5%)
   * - Left for the chip's grid and TopVia2 cuts
     - 29.4 mV (2.45%)
     - 29.4 mV (2.45%)

The derivative draws 27.25 mW on the workload at the typical corner, about 22.7 mA in each net, or 0.36 mA a
feed point on average. A chip grid that does not reach the three lines, or that leaves straps of the derivative
unjoined, needs the drop computed again with its own crossings as the sources.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, periods and uncertainties are those of section Clocks. The core_clk pin lies on the west edge at
y 338.94 um and the hclk pin on the north edge at x 1,701.12 um. The derivative builds its own clock trees, so
its insertion delay differs from that of release 1.2, and chip timing must use the derivative's Liberty models,
whose clock tree path arcs hold it. The table gives the arrivals at the registers from the clock latency check,
without the constraints' derates, in run compact_signoff for the derivative and as in section Insertion delay for
release 1.2. The last row is sign-off's, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure (ns)
     - Release 1.2
     - Compact derivative
   * - core_clk registers, slow, minimum to maximum (mean)
     - 1.708 to 1.975 (1.826)
     - 1.589 to 1.941 (1.753)
   * - core_clk registers, fast, minimum to maximum (mean)
     - 0.771 to 0.925 (0.833)
     - 0.732 to 0.878 (0.802)
   * - hclk registers, slow, minimum to maximum (mean)
     - 1.895 to 1.916 (1.902)
     - 1.825 to 1.971 (1.868)
   * - hclk registers, fast, minimum to maximum (mean)
     - 0.814 to 0.823 (0.819)
     - 0.775 to 0.844 (0.798)
   * - hclk mean less core_clk mean, slow / fast
     - +0.075 / -0.015
     - +0.115 / -0.004
   * - Largest distance of a port register from its clock's mean, core_clk / hclk
     - 0.130 / 0.013
     - 0.135 / 0.103

In the derivative the hclk registers lie 0.115 ns behind the core_clk registers at the slow corner, further than
the 0.075 ns of release 1.2 in the same check. The clock latency check holds every pin of the derivative's clock
trees, buffers and clock gates included, to 150 ps of slew in both modes. The worst pin reads 125.1 ps at the slow
corner and 81.7 ps at the fast corner, where release 1.2 has an SRAM clock buffer's input at 227.9 ps (slow) inside
its tree (Own checks, section Utilization and clock latency).

Models behind the figures
~~~~~~~~~~~~~~~~~~~~~~~~~

Several of the derivative's figures rest on models rather than on its layout alone, as those of release 1.2 and
of the 150 MHz grade do. The SRAM macros are black boxes in LVS, and placement, routing and timing see only the
kit's abstract views of them (LEF and Liberty, with no paths inside the macros and with fast views at -55 C).
Power and IR drop are computed at the typical corner alone, with the activity of the workload simulated without
cell delays, so glitch power is left out. The IR drop also rests on the modelled chip grid of the three feed
lines above. The Liberty views are abstracts of the derivative, and the views check holds their arcs to its
layout's timing.

Views check of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-check-views`` ran the views check (Own checks, section Views check) on the derivative's views in
``build/compact/views`` and ended with ``check_views: 0 failed``. The SPEF of both corners equalled the check's
own extraction on all 36,325 nets. Over the 1,138 functional figures of each corner the median difference between
model and layout was 0.2 ps at the slow corner and 0.1 ps at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Most optimistic figure
     - Most pessimistic figure
   * - Slow
     - 0.9 ps, input hold of scan_in[0] (fall)
     - 21.6 ps, input setup of haddr[9] against hclk (rise)
   * - Fast
     - 0.7 ps, early clock to output of scan_out[0] (rise)
     - 13.3 ps, input setup of haddr[9] against hclk (rise)

Every figure lies within the check's limits of 5 ps optimistic and 50 ps pessimistic.

Clock ECO configurations
------------------------

Release 3.1 adds two configurations that change only the clock trees, so that every pin of both trees stays within
the specification's clock transition limit of 150 ps at the slow and fast corners in both modes (mineola-dec
specification, section Clock transition limit). ``mineola_dec_clock_eco`` is the routed ECO layout of release 1.2
at 115 MHz with a clock ECO, and ``mineola_dec_150_clock_eco`` is the routed layout of the 150 MHz grade (release
2.0) with one. ``make clock-eco-views`` and ``make g150-clock-eco-views`` write their views to
``build/clock_eco/views`` and ``build/g150_clock_eco/views``, with the file names and manifest of section Hand-off
views.

Each configuration reads its mode's constraints and then the limit, ``set_max_transition 0.150 -clock_path`` on
core_clk and hclk. The flow reads both from one file that make writes for each mode, and the hand-off SDC is
written from that file, so it carries the limit. Data pins keep the kit's limits. The limit on the net from each
clock port was met with the constraints' sg13g2_buf_2 driving the port, so a chip that drives a clock pin with a
slower edge must check that net again.

What stays and what changes for the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Clock ECO configurations
   * - Outline, pins, pin order, macros, grid
     - Those of release 1.2, held by sign-off's frozen check against the start layout
   * - LEF
     - Release 1.2's, line for line, apart from the pins' antenna data (``make clock-eco-lef``, passed in run
       clock_eco_115; ``make g150-clock-eco-lef``, passed in run clock_eco_150_closed_record). A chip's antenna check must
       read the LEF of the configuration that it places.
   * - Data cells
     - Unchanged and in their places. Only clock cells are sized, copied, added, removed or given other taps,
       and the nets on their pins are routed again. At 150 MHz the added cells include three repeaters on the
       wires to SRAM clock buffers and a buf_16 beside the root's driver that every core register now clocks
       through.
   * - GDS, netlist, SPEF, Liberty, SDC
     - The configuration's own, written from its layout. The SDC holds the limit.
   * - Insertion delay and SRAM clock leads
     - Changed, as below

The figures below were timed on the views' SPEF, arrivals without derates and slacks with the constraints'
derates as sign-off times them, in the margin runs clock_eco_115 and clock_eco_150_closed_record, whose figures
of the start layouts equal sign-off's (sections Insertion delay and 150 MHz grade). Sign-off's own runs of the
ECO layouts (clock_eco_115_signoff, clock_eco_150_closed_record) give the same worst slacks: setup +2.076 and
+0.180 ns at slow, hold +0.165 / +0.099 / +0.039 ns and +0.307 / +0.167 / +0.080 ns at slow / typical / fast.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure (ns), slow / fast
     - Release 1.2
     - 115 MHz clock ECO
     - Release 2.0
     - 150 MHz clock ECO
   * - Mean arrival at the core_clk registers
     - 1.854 / 0.784
     - 1.801 / 0.802
     - 1.914 / 0.842
     - 1.829 / 0.818
   * - Mean arrival at the hclk registers
     - 1.903 / 0.808
     - 1.796 / 0.763
     - 1.860 / 0.794
     - 1.764 / 0.753
   * - hclk mean less core_clk mean
     - +0.049 / +0.024
     - -0.005 / -0.039
     - -0.054 / -0.047
     - -0.066 / -0.065
   * - Largest distance of a core_clk port register from the mean, slow
     - 0.130
     - 0.134
     - 0.076
     - 0.076
   * - SRAM clock leads, slow
     - 0.635 to 0.822
     - 0.721 to 1.056
     - 1.024 to 1.110
     - 0.958 to 1.095
   * - SRAM clock leads, fast
     - 0.243 to 0.341
     - 0.292 to 0.482
     - 0.438 to 0.503
     - 0.396 to 0.477

At 115 MHz every SRAM clock lead grew. At 150 MHz the error buffers' leads fell from 1.10 to 0.96 ns behind
their repeaters, and the core_clk registers clock about 0.1 ns later at the slow corner than the stage's other
changes alone would leave them, behind the buffer that gives key bank 1 its lead back (specification, section
Clock transition limit); every lead stays within the specification's budgets. The worst hold of a shift path at
the fast corner is +0.039 ns at 115 MHz and +0.080 ns at 150 MHz, as in release 2.0 (section Shift mode gives
+0.060 ns for release 1.2). The chip must take all the views of one configuration together and time the block
again, since the insertion delay in its Liberty models changed.

Both clock ECOs are signed off (release notes, section Release 3.1, which names the closure run), and the decap
configurations of section Decap configurations are built on them.

Decap configurations
--------------------

Release 3.2 adds three configurations that hold decap cells (sg13g2_decap_8 and sg13g2_decap_4) in the free sites
of the rows, and change nothing else: ``mineola_dec_decap`` on the routed layout of the 115 MHz clock ECO,
``mineola_dec_150_decap`` on that of the 150 MHz clock ECO, and ``mineola_dec_compact_decap`` on that of the
compact derivative (mineola-dec specification, section Decoupling capacitance). ``make decap-views``, ``make
g150-decap-views`` and ``make compact-decap-views`` write their views to ``build/decap/views``,
``build/g150_decap/views`` and ``build/compact_decap/views``, with the file names and manifest of section Hand-off
views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Decap configurations
   * - Outline, pins, pin order, macros, grid, wiring, cells and clock tree
     - Those of the start, held by sign-off's frozen check against the start's routed DEF on every routing and
       via layer, with no net routed again and no cell moved or resized
   * - LEF
     - The start's, byte for byte, antenna data included (``make decap-lef``, ``make g150-decap-lef``, ``make
       compact-decap-lef``)
   * - Netlist
     - Holds the decap instances, which hold devices, so that a chip-level LVS that flattens the block matches,
       and leaves out the fill, which holds none
   * - GDS
     - Holds the decap cells and the fill cells
   * - SPEF, Liberty
     - Equal in every net's parasitics to the start's, since sign-off's extraction reads routed wires and not
       the inside of cells, so the timing models carry the start's figures
   * - SDC
     - The mode's constraints and the clock transition limit, in all three (the compact derivative's tree meets
       it)

The decaps' Metal1 plates add capacitance to the routed Metal1 beside them, which the hand-off SPEF and models
leave out. The router's extraction, which reads the Metal1 of the cells beside a wire, finds up to 6.3 fF more on
a data net and 2.4 fF on a clock net at 115 MHz (7.4 and 1.7 fF at 150 MHz, 4.3 and 1.0 fF in the compact
layout), and on it every margin moves by 0.027 ns at most and the worst hold not at all (run record Decap cells
of release 3.2). A chip that extracts the block flat with the cells' Metal1 sees these.

The decap configurations are built on in section BIST status configurations.

BIST status configurations
--------------------------

Release 3.3 adds three configurations that change how the register interface takes the BIST's levels, by a
functional ECO of each decap layout: ``mineola_dec_status`` on ``mineola_dec_decap``, ``mineola_dec_150_status`` on
``mineola_dec_150_decap`` and ``mineola_dec_compact_status`` on ``mineola_dec_compact_decap`` (mineola-dec
specification, section BIST status crossing). ``make status-views``, ``make g150-status-views`` and ``make
compact-status-views`` write their views to ``build/status/views``, ``build/g150_status/views`` and
``build/compact_status/views``, with the file names and manifest of section Hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - BIST status configurations
   * - Ports, pins, pin order, outline, macros and grid
     - Those of the decap start, held by sign-off's frozen check, which also holds every cell of the start in its
       place and size and the clock tree apart from the new flops and leaf buffers
   * - LEF
     - The decap start's, byte for byte, antenna data included (``make status-lef``, ``make g150-status-lef``,
       ``make compact-status-lef``)
   * - Netlist, GDS, SPEF, Liberty
     - The start's with the new cells and the nets that the ECO routed again
   * - Scan
     - Chain 7 is 18 flops longer (1,140 cells), and the other seven are unchanged
   * - Registers
     - STATUS bits 2 and 3 and BIST_RESULT take the BIST's levels as a whole, two hclk cycles after the
       synchronizers (mineola-dec interface, section Registers). The ports are unchanged.

At 115 MHz a chip should take ``mineola_dec_status``, at 150 MHz ``mineola_dec_150_status``, and where it needs the
smaller die ``mineola_dec_compact_status`` (release notes, section Release 3.3, which names the closure run and
states what is signed off). The first two keep release 1.2's site and the third the compact derivative's, so a
chip that placed one of those, or a decap configuration, needs no new floorplan.

Hand-off views
--------------

The views of release 1.2 come from the ECO database, the routed layout of release 1.1 with the metal-only
change of the test enable (run record ECO of release 1.2). ``make eco-views`` writes them to ``build/eco/views``,
and ``make views`` writes those of release 1.1 to ``build/views``. The ECO changes no cell, pin or placement, so
the LEF equals that of release 1.1. The netlist, the parasitics, the timing models and the constraints are
written anew from the ECO database, and the views check holds them to it. Release 1.2 behaves as release 1.1
except in the scan test's capture cycle (section Scan). The views are not kept in the repository, and a clean
checkout rebuilds them with the whole flow.

The manifest ``MANIFEST.sha256`` in the same folder gives the commit that built the views, the voltage and
temperature of each corner's libraries, and the SHA-256 checksum of each view, and ``sha256sum -c`` reads it.
``make check-views``, which ``make signoff`` runs, holds the views to the final layout (Own checks, section Views
check).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - mineola_dec.gds
     - Final layout, merged with the kit's standard-cell and SRAM layouts
   * - mineola_dec.lef
     - Abstract of class BLOCK with the signal pins, the supply straps and the antenna data of its pins.
       Metal1 to TopMetal1 are obstructed over the whole outline.
   * - mineola_dec.v
     - Final netlist without filler cells, with the scan chains
   * - mineola_dec_slow.lib
     - Timing model at the slow corner (1.08 V, 125 C)
   * - mineola_dec_fast.lib
     - Timing model at the fast corner (1.32 V, -40 C, with the SRAM macros at -55 C)
   * - mineola_dec_slow.spef, mineola_dec_fast.spef
     - Parasitics of the final layout, extracted by OpenRCX with the kit's rules as in sign-off. The two files
       differ only in their capacitance unit, as derived below.
   * - mineola_dec.sdc
     - The block's functional constraints, standing alone, with propagated clocks. Each port delay refers to
       the clock pin of one register at the mean clock arrival, written out by name.

Each timing model is written in a session that has only its own corner loaded, from the functional
constraints without their driving cells and with the parasitics above. What the models leave out is listed in
section Limits of the models and analyses.

Parasitics at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The parasitics are extracted from the final DEF in OpenROAD by OpenRCX with the kit's extraction rules for it
(``IHP_rcx_patterns.rules``), which hold one nominal corner. Via resistances are those of the technology LEF,
22 ohm for a contact, 20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2. This is the
extraction that sign-off makes, and on the release 1.0 layout both SPEF files equal sign-off's own net by net.

The corners follow sign-off, so that the models give the timing that the block is signed off with. The slow
corner takes the nominal capacitance times 1.12 and the fast corner times 0.88, written as the capacitance unit
of each file (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). Resistance stays nominal at both corners. For
comparison, the kit also has OpenRCX rules taken from Magic's extraction at minimum, nominal and maximum
process. Its minimum and maximum sets lie about 10% from nominal in coupling capacitance and 15% in ground
capacitance, and 12% lies between the two. The same sets move wire resistance by 17%, which neither sign-off
nor the views apply.

Outline and pins
----------------

The edges below are those of the block placed unrotated (R0). Every signal pin is a shape of 0.2 x 0.72 um
that touches the outline, on Metal3 on the west and east edges and on Metal2 on the north and south edges. The
spans are those of the pin centres in the final layout of release 1.1, which release 1.2 keeps, and the LEF gives
every position.

.. list-table::
   :header-rows: 1
   :widths: 10 41 8 26 15

   * - Edge
     - Ports
     - Pins
     - Span (um from the lower-left corner)
     - Layer
   * - West
     - key and ciphertext streams, core_clk, core_rst_n
     - 136
     - y 365.82 to 692.58
     - Metal3
   * - East
     - err_tdata, err_tvalid, err_tlast, err_tready, err_reject
     - 68
     - y 427.98 to 734.58
     - Metal3
   * - North
     - AHB-Lite, irq, hclk, hresetn
     - 89
     - x 1,669.92 to 2,292.00
     - Metal2
   * - South
     - scan_en, test_mode, scan_in, scan_out, bist_start, bist_done, bist_fail
     - 27
     - x 1,669.92 to 2,292.00
     - Metal2

The west and east pins lie in the band between the key bank rows (y 206.46 to 968.94 um). The north and south
pins lie east of the bank rows and at least 30 um from the corners. Neighbouring pins are at least 0.84 um apart
on Metal3 and 0.96 um on Metal2.

Keep-outs
~~~~~~~~~

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip places no cells and routes nothing on
these layers inside it. The abstract asks for no halo outside the outline. Inside, the block's cells keep a core
margin of about 15 um from the outline. The 10 um halos around the SRAM macros, the blocked slot between the two
banks of each row and the macros' own blockages of Metal1 to Metal4 all lie under the obstruction and ask nothing
of the chip.

TopMetal2 is the chip's. The block draws nothing on it, as sign-off's wire count (0 um on TopMetal2) and the
TopMetal2 check (no shape) show. The chip can route signals and its own grid over the block on TopMetal2. Below
it, TopMetal1 carries the straps and also 33.7 mm of the block's signal wiring.

Power
-----

The block has one supply domain with the pins VDD and VSS. The SRAM macros' periphery, array and ground pins
(VDD!, VDDARRAY!, VSS!) are tied to them inside. The grid is built by ``flow/pdn.tcl``, and its sizing is derived
in the specification (section Power grid). The positions below are centre lines in the final layout.

.. list-table::
   :header-rows: 1
   :widths: 12 8 9 13 33 25

   * - Layer
     - Net
     - Width (um)
     - Direction
     - Positions (um)
     - Extent (um)
   * - Metal1
     - both
     - 0.44
     - west to east
     - Rail on every row
     - The rows
   * - Metal5
     - VSS
     - 1.2
     - west to east
     - y = 20.79 + 15.12 k, k = 0 to 75
     - x 25.36 to 2,289.80
   * - Metal5
     - VDD
     - 1.2
     - west to east
     - y = 24.57 + 15.12 k, k = 0 to 75
     - x 33.36 to 2,297.80
   * - TopMetal1
     - VSS
     - 4.0
     - north to south
     - x = 27.36 + 98.28 k, k = 0 to 23
     - y 14.90 to 1,160.68 at least
   * - TopMetal1
     - VDD
     - 4.0
     - north to south
     - x = 35.36 + 98.28 k, k = 0 to 23
     - y 14.90 to 1,160.68 at least

Only the TopMetal1 straps are pins, and the Metal1 rails and Metal5 straps lie under the obstruction. Each VSS
strap has its VDD partner 8.0 um to the east, with 4.0 um of space between them. The outer straps lie about 12 um
inside the core edges (x 15.36 and 2,307.84 um).

Hookup from TopMetal2
~~~~~~~~~~~~~~~~~~~~~

The chip joins the grid from its own TopMetal2 straps, which run west to east (the preferred direction of
TopMetal2 in the technology LEF) across the TopMetal1 straps. Where a TopMetal2 strap crosses a TopMetal1 strap
of the same net, the chip places a TopVia2 array. With the technology LEF's cut of 0.9 um, spacing of 1.06 um and
enclosure of 0.5 um, a 4.0 um strap takes two cuts across its width. TopVia2 may be placed only on the supply
pins, because the TopMetal1 elsewhere in the outline carries signals. Each TopMetal2 strap that crosses the
block should join all 24 TopMetal1 straps of its net.

The kit's rule TM2.bR applies to the chip's TopMetal2 over the block. Where a TopMetal2 line is wider than 5 um,
no other TopMetal2 line may run beside it closer than 5 um for more than 50 um. Straps that cross the block run
side by side for its whole width, so a VDD and a VSS strap of which one is wider than 5 um must be at least 5 um
apart, and so must a signal wire beside such a strap. The block's TopMetal2 check applies this rule to a GDS
without TopMetal2, so the rule is for the chip to check on its merged layout.

Feed model and IR-drop budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification limits static IR drop to 2.5% of the supply on each rail. The drop in the chip's grid up to
the TopMetal1 pins adds to the drop inside the block, so the limit is shared between the two levels.

Sign-off feeds the grid only where a chip grid would reach it. The power sources of the sign-off configuration
(``signoff/mineola_dec.toml``) are ideal sources on TopMetal1 at 96 points a net, the crossings of the 24
straps of each net with four west-to-east lines at y = 140, 440, 740 and 1,040 um. They stand for a chip
grid with TopMetal2 straps every 300 um that joins every strap of the block. The model feeds VDD and VSS on the
same four lines, which a real grid comes close to with a VDD and a VSS strap side by side near each line. The
TopVia2 cuts and the chip's TopMetal2 are outside the model, so their drop belongs to the chip.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - Worst static drop in the block
     - 0.555 mV (0.046%)
     - 0.595 mV (0.050%)
   * - Where (um)
     - 860.9, 577.8 (core_clk tree buffer)
     - 860.9, 574.9 (the same buffer)
   * - Limit of the specification
     - 30 mV (2.5%)
     - 30 mV (2.5%)
   * - Left for the chip's grid and TopVia2 cuts
     - 29.4 mV (2.45%)
     - 29.4 mV (2.45%)

The drop was computed at the typical corner (1.2 V) with the power of the top-level testbench's workload run on
the final netlist and its parasitics, 27.2 mW in release 1.1. That is about 22.7 mA in each net, or 0.24 mA a
feed point on average, against the technology LEF's limit of 10 mA for each TopVia2 cut. Inside the block the
worst grid wire carries 15.6% of its DC current limit and the worst via 1.2% (grid current check). The figures
come from the closure run of release 1.1.

A chip grid with a wider pitch, or one that leaves straps of the block unjoined, moves the feeds apart and
raises the block's share above these figures. The block's drop must then be computed again with that grid's
crossings as the sources.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 24 34 30

   * - Port
     - Pin
     - Functional mode
     - Shift mode
   * - core_clk
     - West, Metal3, y 365.82 um
     - 8.70 ns (115 MHz), setup uncertainty 0.26 ns, hold uncertainty 0.05 ns
     - 40.0 ns (25 MHz) in phase with hclk, setup uncertainty 0.6 ns, hold uncertainty 0.05 ns
   * - hclk
     - North, Metal2, x 1,701.60 um
     - 20.0 ns (50 MHz), asynchronous to core_clk, setup uncertainty 0.6 ns, hold uncertainty 0.05 ns
     - 40.0 ns (25 MHz) in phase with core_clk, setup uncertainty 0.6 ns, hold uncertainty 0.05 ns

The uncertainties are those of the block's constraints, and the clock at each pin must keep its jitter within
them. In the functional mode the two clocks need no relation, because every path between them inside the block
ends in a synchronizer or on handshake data and is bounded to one core_clk period (8.7 ns, or 6.667 ns in the
150 MHz grade). Every input, the clocks included, was
signed off as driven by an sg13g2_buf_2, and the Liberty models give the arcs at other transitions.

Insertion delay
~~~~~~~~~~~~~~~

The block builds its own clock trees. The hclk tree starts behind a chain of buffers that brings its registers
to the mean arrival of the core_clk registers, and the SRAM clock pins are fed ahead of the registers
(specification, section Clock trees). The port budgets of the interface description count from the mean clock
arrival at the block's registers, not from the clock pin, so chip timing must use the Liberty models, whose
minimum and maximum clock tree path arcs hold that insertion delay. The sign-off figures below come from the
closure run of release 1.2, and those of the clock latency check from ``make checks`` in the same run.

.. list-table::
   :header-rows: 1
   :widths: 36 20 8 20 16

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
     - Source
   * - Mean arrival at the core_clk registers
     - 1.854
     - 1.176
     - 0.784
     - Sign-off
   * - Mean arrival at the hclk registers
     - 1.903
     - 1.191
     - 0.808
     - Sign-off
   * - Largest distance of a core_clk port register from the mean
     - 0.130
     - 0.094
     - 0.080
     - Sign-off
   * - Largest distance of an hclk port register from the mean
     - 0.013
     - 0.007
     - 0.004
     - Sign-off
   * - Tree delay to the core_clk registers (mean)
     - 1.708 to 1.975 (1.826)
     -
     - 0.771 to 0.925 (0.833)
     - Clock latency check
   * - Tree delay to the SRAM clock pins
     - 1.025 to 1.203
     -
     - 0.483 to 0.589
     - Clock latency check
   * - Tree delay to the hclk registers (mean)
     - 1.895 to 1.916 (1.902)
     -
     - 0.814 to 0.823 (0.819)
     - Clock latency check

The clock latency check removes the constraints' 5% derates and takes the earlier of the rise and fall arrivals
at each pin, so its figures do not compare directly with sign-off's. In the check the hclk registers' mean lies
0.075 ns after that of the core_clk registers at the slow corner and 0.015 ns before it at the fast corner.

Shift mode
~~~~~~~~~~

In the shift mode the tester drives core_clk and hclk from one 25 MHz source, and they must arrive at the two
pins in phase. Inside, sign-off's mean arrivals of the two trees lie within 0.049 ns of each other at every
corner, with hclk the later (table above), and the paths between the clocks are timed for hold with 0.05 ns of
uncertainty. Any skew between the two pins beyond that uncertainty comes off the hold slack of those paths, which
is at least +0.060 ns at the fast corner, the worst hold slack of any shift path in the closure run of release
1.2.

Resets
------

Both resets are active low and asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Port
     - Release
     - Minimum length
   * - core_rst_n
     - At any time, with no relation to either clock. The block synchronizes it to core_clk with two flops, and
       with test_mode high passes it straight through.
     - 8 core_clk cycles and 4 hclk cycles, with both clocks running
   * - hresetn
     - Synchronously to hclk, on an hclk edge within the 10 ns input budget
     - 4 hclk cycles, with core_clk running as well

The minimum lengths keep a margin over what the design needs, which is about 52 ns for core_rst_n (60 ns with
test_mode high) and 3 core_clk cycles for hresetn, so that the core's copies of CTRL and IRQ_MASK clear.

The two resets need no order. They can be asserted alone or together and released in either order. After both,
the key is invalid and CTRL.KEY_LOAD_EN is 0, and the block is brought up as follows.

1. Both clocks run while both resets are held for at least their minimum lengths and then released. No stream
   beat is taken during a core reset or at the first 3 core_clk edges after its release.
2. An SRAM BIST, if one is wanted, is run now, because it destroys the key.
3. Software sets KEY_LOAD_EN, and the key store sends a key frame of 1,776 beats. KEY_VALID and the KEY_LOADED
   event follow its last beat.
4. Ciphertext frames are admitted from then on.

A core reset alone cuts off an error frame that is being sent, without its err_tlast, so the hash engine must be
reset with the core or drop a frame that does not end. An hclk reset alone clears KEY_LOAD_EN, which stalls a key
frame in progress, while the core keeps decoding and counting. The interface description gives both cases in
full (mineola-dec interface, section Resets).

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - Functional
     - scan_en and test_mode held at 0. scan_in is timed like the stream inputs (3.9 ns) and should be tied or
       driven. scan_out follows the last register of each chain and is timed like the stream outputs (3.5 ns).
   * - Shift
     - scan_en and test_mode held at 1, core_clk and hclk driven from one 25 MHz source in phase, and
       core_rst_n held high. Eight chains shift from scan_in[i] to scan_out[i], one register per clock edge.
       scan_in and scan_out have budgets of 10.0 ns against the 40.0 ns clock, and the other ports keep their
       functional budgets.
   * - Capture
     - Not a timed mode. test_mode held at 1 and the clocks as in shift, scan_en brought low at least 20 ns
       before the capture edge and raised again no sooner than 10 ns after it.

scan_en selects the scan input of every scan flop and opens every clock gate through its test-enable pin, so in
capture each gate follows its own enable. test_mode passes core_rst_n around its synchronizer to the core
registers, so a low core_rst_n during a shift clears them. In release 1.1 test_mode opened every gate as well,
and a capture cycle loaded every register.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Chains
     - Length
     - Clock
   * - 0 to 6
     - 1,128 registers each
     - core_clk
   * - 7
     - 1,121 registers and the lockup latch scan_lockup_7
     - hclk, then core_clk after the latch

The chains are stitched by location after the first global placement, so their lengths follow from the layout.
Those above add up to the 9,017 registers of the block, and the scan shift check moved a pattern through each
chain in exactly its length. The lockup latch (sg13g2_dllrq_1) is transparent while its clock is low, so it
passes its bit within the same shift cycle and adds no cycle to chain 7.

In the RTL scan_out is 0, and the chains exist only in the netlist, so a chip simulation of the scan path must
use the netlist. No capture mode is constrained, and no test patterns are delivered with the block.

SRAM BIST
---------

The seven SRAM macros are tested by the block's own BIST. bist_start, bist_done and bist_fail are timed against
core_clk with the budgets of the stream ports (3.9 ns in, 3.5 ns out). A BIST runs as follows.

1. A rising edge on bist_start requests it. bist_done and bist_fail clear and STATUS.BIST_RUNNING rises. A level
   that is still high when core_rst_n is released also counts as a rising edge.
2. The BIST waits until no ciphertext frame is in flight and a key frame that has started has ended, with
   key_tready and ct_tready low, and then starts at the cycle that the interface description gives (mineola-dec
   interface, section SRAM BIST).
3. It clears KEY_VALID and tests the macros one at a time through their BIST ports with March C-, on a solid and
   a checkerboard background. One run takes 52,484 core cycles, as measured by the BIST unit testbench at commit
   3df7731.
4. bist_done rises with bist_fail valid, and both hold until the next request. The BIST_DONE event is raised in
   IRQ_STATUS.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Port
     - BIST_RESULT bit
     - Meaning
   * - bist_done
     - 8
     - The run has ended and bist_fail is valid
   * - bist_fail[0] to bist_fail[3]
     - 0 to 3
     - Key banks 0 to 3 (u_key_bank0 to u_key_bank3) failed
   * - bist_fail[4]
     - 4
     - Ciphertext buffer (u_ct_buf) failed
   * - bist_fail[5], bist_fail[6]
     - 5, 6
     - Error buffers 0 and 1 (u_err_buf0, u_err_buf1) failed

A BIST_RESULT read that shows bit 8 set also shows the failures of the run that ended, because the register
interface takes the BIST's levels only as a whole (mineola-dec interface, section Registers).

The key banks then hold test patterns and the key is invalid, so a key frame must follow. A request first
sampled 2 or more cycles before the BIST starts joins it. A later one starts another run 5 cycles after the first
ends, and bist_fail then collects the failures of both, so a new request should wait for bist_done (mineola-dec
interface, section SRAM BIST).

Fill, antennas and DRC
----------------------

In the three decap configurations and the three BIST status configurations the free sites hold decap cells wherever
their Metal1 keeps the kit's spacing to the routed Metal1, and fill cells (sg13g2_fill_1, sg13g2_fill_2,
sg13g2_fill_4 and sg13g2_fill_8) in the rest. The earlier configurations hold fill cells alone. The Metal1 markers
that once kept decaps out came from decaps placed over or beside the routed signal Metal1, not from the cells
(mineola-dec specification, section Decoupling capacitance). The GDS holds no metal fill shapes on any layer, and
the decaps raise the Metal1 density of the core (a scratch fill of the 115 MHz layout took it from 27.5% to 37.3%,
over the kit's minimum of 35%). The kit's density rules were not run on the block, and sign-off's DRC notes that
density was not checked. Fill is therefore left to the chip, which must do the following.

* Run the kit's density rules on the merged GDS and fill the block's area on every layer that needs it. A fill
  tool that reads only the LEF sees Metal1 to TopMetal1 obstructed over the whole outline and leaves the block
  empty.
* Note that the parasitics and the timing models were made without fill, so fill inside the outline adds
  capacitance that they do not hold.
* Keep its TopMetal2 fill to rule TM2.bR like the rest of its TopMetal2.

Antennas are checked inside the block. The router repaired them with diodes (one sg13g2_antennanp remains), and
sign-off's antenna check found no net over a rule. The LEF carries the antenna data of the pins, which is the
gate area and the maximum ratios of the inputs, the diffusion area of the outputs and the metal area inside
the block, so that the chip's antenna check counts the block's side of each wire that it brings to a pin.

DRC with the kit's main and extra KLayout rules found no marker, with the SRAM macros treated as black boxes
(the kit's own layouts). Rules between the chip's shapes and the block's, at the outline and at the TopVia2 cuts
on the straps, were not checked at the block's level, so the chip's DRC must run on the merged GDS.

Limits of the models and analyses
---------------------------------

* The models leave out path exceptions given with -through or -to. In the block's constraints only the bounds
  between the two clocks use -to, and they hold paths inside the block, so no port arc depends on them.
* core_rst_n has no arcs, since its release is not timed against either clock, and its path inside is bounded
  to one core_clk period (8.7 ns, or 6.667 ns in the 150 MHz grade). hresetn has recovery and removal arcs
  against hclk.
* The clock-to-output arcs leave out the block's 5% OCV derate, so the chip's own cell derate applies to them.
  The setup, hold, recovery and removal values hold it.
* No model of the shift mode is handed off. scan_en and test_mode carry no arcs, because the models hold them at
  0. Shift timing is signed off inside the block in its own mode.
* Sign-off applies 5% derates to cell and wire delays at every corner (0.95 early, 1.05 late), and the models
  were written with these constraints loaded.
* The hand-off SPEF is sign-off's extraction and corner scaling. The models are written by the router's timer on
  it, which gives a few input hold values up to 35 ps more pessimistic than OpenSTA on the same parasitics
  (Own checks, section Views check).
* Wire and via resistance is nominal at both corners, in sign-off and in the views. A chip that times the block
  at a corner of higher resistance, or counts the rise of resistance with temperature, must add its own margin.
* The fast corner pairs the cells at -40 C with the SRAM views at -55 C, the nearest that the kit provides.
* Sign-off also times a typical corner (1.2 V, 25 C), for which no model is handed off.
* Neither sign-off nor the models include crosstalk. The coupling between the chip's TopMetal2 and the block's
  TopMetal1 wiring is in neither the SPEF nor the models.
* The IR-drop figure is static, at the typical corner, with activity from a simulation without cell delays, so
  glitch power is left out. No dynamic drop was analysed. The decap capacitance of the decap configurations is
  an estimate from charge (mineola-dec specification, section Decoupling capacitance).

Open items
----------

Every configuration that these notes describe is signed off; the README names the closure run and commit of each.
