Layouts of the compact derivative
=================================

The compact derivative implements the RTL of release 1.2 at 115 MHz in a die of 2,063.65 x 1,046.95 um, sized for
65% starting utilization (specification, section Compact derivative), through the stage scripts of the 115 MHz
releases with the settings of ``flow/compact.tcl`` (``make compact-final``, build folder ``build/compact``). Its
synthesized netlist equals the reference netlist of release 1.2's ECO (sha256 966185d3...): 28,015 cells, 9,017
registers, 1,343,989.7 um2 with the macros, and 0.90 ns of estimated slack at 8.70 ns. Each layout took 1.5 to 3
minutes on 8 threads to GDS. Floorplans were judged by the global route that runs right after the first global
placement (``PLACE_GLOBAL_ROUTE``) and by the one after the clock tree, before any detailed routing.

Floorplan study
---------------

Run compact_first (commit e68fef2) kept release 1.2's macro arrangement and offsets in the smaller outline: the
ciphertext buffer at the west end of the band, 60 um from the die edge, pins south. The global route after the
first placement overflowed by 205 tracks, and the one after the clock tree by 661 tracks on 388 gcell edges (238
after repair), against 24 for release 1.2 at the same point. The overflow sat at the ends of the ciphertext
buffer, on Metal2, Metal4 and TopMetal1:

::

   Metal2          123172         56472           45.85%             0 /  6 / 375
   TopMetal1          39288          3356            8.54%             0 /  1 / 164
   Total          1147297        327846           28.58%             5 /  9 / 661
   [INFO GRT-9011] Tightest area (432.0, 489.6) (460.8, 518.4) um: 107% of what detailed routing can fill

Of the congestion markers, 157 of 182 lay within 200 um of the buffer's west end (x below 200 um, y 400 to
600 um) or its east end (x 700 to 800 um). The west pins (136 of them, 338 to 618 um) face the buffer's west end,
whose channel holds only 35 um of rows, so the input streams and the traffic between the two halves of the band
squeeze past it there. The picture shows the usage of each gcell edge by that first global route (white 0,
yellow 0.5, red 1.0, magenta over 1.0).

.. figure:: compact_congestion_first.png
   :width: 100%

   Run compact_first: gcell edge usage of the global route after the first placement. The blue box holds the
   key-equation unit's cells.

Run compact_shift moved the buffer 100 um east of the bank rows' start (``CT_BUF_WEST_SHIFT``), which widens the
west channel to 135 um of rows, and turned it (MX, pins north). Overflow fell to 35 tracks after the first
placement and 22 after the clock tree. Run compact_clock's layout o2 kept the shift with the pins south, as in
release 1.2: 34 and 52 tracks, and its clock tree needed far less repair than the mirrored buffer's (below), so
the derivative keeps the pins south. In all of them the placer put the key-equation unit across the north half of
the band, the syndrome array south of the ciphertext buffer and the Horner cells at the east end beside the error
buffers, and setup at the global route after the clock tree was +1.6 to +1.9 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Run
     - Ciphertext buffer
     - Overflow, first placement
     - Overflow, after the tree
     - Setup after the tree (ns)
     - Hold (ns)
   * - Release 1.2
     - at 60 um, pins south
     - (not run)
     - 24
     - (not recorded)
     - (not recorded)
   * - compact_first
     - at 60 um, pins south
     - 205
     - 661
     - +1.604
     - +0.093
   * - compact_shift
     - at 160 um, pins north
     - 35
     - 22
     - +1.880
     - +0.095
   * - compact_clock o2
     - at 160 um, pins south
     - 34
     - 52
     - +1.752
     - +0.100
   * - compact_signoff
     - at 160 um, pins south
     - 34
     - 40
     - +1.423
     - +0.100

The placement density is 0.76 and no cell is padded: the overflow of the chosen floorplan is close to release
1.2's, every detailed route of these runs ended with no violation, and padding would only raise the density of
the rest. The picture below is the first global route of the final layout.

.. figure:: compact_congestion.png
   :width: 100%

   Run compact_signoff: gcell edge usage of the global route after the first placement.

ECO rounds
----------

Run compact_shift was the first to be routed (0 violations, setup +1.193 ns). Its timing ECO stage stopped after
three rounds with slew and load still being repaired, and with eight rounds it went on with one to three nets a
round. No net broke a slew, load or fanout limit on the extracted wires in any of these rounds: the repairs were
of nets into and over the macros that stayed within the 20% slew margin. The ECO stage may now end in that state
(``ECO_ROUNDS_MARGIN_ONLY``, after four rounds), and fails if any limit is broken.

Sign-off's electrical check on that layout then failed on the scan enable's buffer tree:

::

   fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer3107/A 2.527 ns (at most 2.507)

A single-drive inverter drives five loads across the core, and the flow's nominal extraction had read it under
the 2.0 ns that a 20% margin repairs. The ECO stage of the derivative keeps a 40% margin (``SLEW_MARGIN``).

Clock tree
----------

The derivative's own clock check holds every pin of the clock tree to 150 ps of slew at the slow and fast corners
in both modes (``CLOCK_TREE_SLEW``). The tree as built failed it on every layout. The table gives the slow
corner in func mode on the routed layouts of run compact_clock; each row changes one thing.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - Tree
     - Pins over 150 ps
     - Worst pin (ps)
     - Register skew (ns)
     - Mean insertion (ns)
   * - Built as in release 1.2 (compact_shift)
     - 57
     - 244.6, leaf buffer input
     - 0.356
     - 1.721
   * - Tree builder's load ratio 0.6 (t1)
     - 28
     - 196.5, clock gate input
     - 0.292
     - 1.920
   * - Tree builder's slew aim 0.1 ns (t3)
     - 31
     - 237.0, SRAM clock buffer input
     - 0.268
     - 1.796
   * - Buffers at most 200 um apart, drivers sized to 120 ps (d1)
     - 213
     - 245.4, inverter pair of an error buffer's gate
     - 0.547
     - 2.264
   * - Drivers sized to 120 ps, pins north (d2)
     - 31
     - 223.3, leaf buffer input
     - 0.466
     - 1.714
   * - Drivers sized to 120 ps, pins south (o2)
     - 4
     - 154.3, leaf buffer inputs of one net
     - 0.327
     - 1.789
   * - Repeaters on the largest drivers, sized to 100 ps before the SRAM and hclk buffers (e1)
     - 13
     - 226.6, SRAM clock buffer input
     - 2.215
     - 4.266
   * - Drivers sized to 110 ps after the SRAM and hclk buffers (compact_signoff)
     - 0
     - 125.1, clock gate input
     - 0.351
     - 1.753

The tree builder's own options left the trunk from the core_clk port, the clock gates' inputs and the SRAM clock
buffers' inputs slow. Sizing the drivers after the tree is built reaches every net that the estimates show, but
repeaters on the largest drivers and sizing before the SRAM and hclk buffers are in let the tree grow: the
estimates then took the registers to 2.9 ns and the routed layout to 4.3 ns, with 2.2 ns of skew and hclk 1.3 ns
early. The derivative sizes drivers up and buffers clock gates once the whole tree is in, until the estimates meet
110 ps (``CLOCK_SLEW_TARGET``), since routed wires gave up to 35 ps more than the estimates.

Run compact_signoff
-------------------

Commit e2ec53b. The clock tree stage sized 406 drivers and buffered 30 clock gates in three rounds; five nets
stay over 110 ps in the estimates with a buf_16 or a fixed hclk delay cell as driver, and all meet 150 ps routed.
The router finished with no violation and no antenna violation, and the ECO stage with three rounds (224, 14 and
2 nets routed again).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow corner
     - Fast corner
   * - Clock tree slew, worst pin (func and shift)
     - 125.1 ps, u_eval.clockgate$_3/CLK
     - 81.7 ps
   * - core_clk insertion delay (min, mean, max)
     - 1.589, 1.753, 1.941 ns
     - 0.732, 0.802, 0.878 ns
   * - core_clk register skew
     - 0.351 ns
     - 0.146 ns
   * - hclk minus core_clk, register means
     - +0.115 ns
     - -0.004 ns
   * - SRAM clock lead over the register mean
     - 0.657 to 0.816 ns
     - 0.282 to 0.360 ns

Sign-off
--------

The whole sign-off run on this layout (``signoff run signoff/mineola_dec_compact.toml``, 8 threads, 27 minutes)
passed every check but the record, since the run table held no row of the derivative. The run again with
``--record`` at commit 7bd30a9, whose settings leave the layout unchanged (5_final.def sha256 09bc9524...),
wrote the row, committed in af129db:

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mineola_dec_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The worst paths at sign-off:

::

   setup/func/slow_1p08V_125C: 1.7677 ns, u_key_bank0.u_macro/A_DOUT[0] to u_key_bank0.dout_q[0]$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.06326 ns, u_ct_in.buf_addr[2]$_DFFE_PP0P_/Q to u_ct_buf.u_macro/A_ADDR[2]
   hold/shift/fast_1p32V_m40C: 0.063286 ns, u_ct_in.buf_addr[2]$_DFFE_PP0P_/Q to u_ct_buf.u_macro/A_ADDR[2]
   drop/VSS: 0.054083 % (at most 2.5), 0.649 mV at hold10322 (1692.55, 930.096)
   total: 27.25 mW on the run test=workload, mode func, corner typ_1p20V_25C
   die_area_um2: 2.1605e+06 (at most 2.2e+06)

``make checks-compact`` on the same layout passed every own check: four-state on the RTL, the synthesized and
the final netlist; scan shift through eight chains of 1,121 to 1,128 flops and its bad case; scan capture
(39 RTL and 317 inferred clock gates); fanout, worst 14 loads against 16; the clock check with every tree pin
within 150 ps at both corners in both modes; TopMetal2, no shape; grid current, worst wire 15.6% and worst via
1.2% of their limits; the views check, 0 failed; the floorplan check placed and routed and its bad case; power
27.24 mW by unit. The picture of the placed cells is ``doc/layout_compact.png``.
