mineola-dec integration
=======================

``mineola_dec`` is a hard block of 2,322.9 x 1,176.5 um in IHP SG13G2, with one supply domain and two
asynchronous clocks. It is placed between the key store to the west and the hash engine to the east, with the
fabric's AHB-Lite to the north and the test controller to the south. Its ports, registers and resets are
specified in the interface description (mineola-dec interface), and its design in the specification
(mineola-dec specification).

Hand-off views
--------------

``make views`` builds the views from the final layout into ``build/views``. They are not kept in the
repository, and a clean checkout rebuilds them with the whole flow.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - mineola_dec.gds
     - Final layout, merged with the kit's standard-cell and SRAM layouts
   * - mineola_dec.lef
     - Abstract of class BLOCK with the pins and supply straps. Metal1 to TopMetal1 are obstructed over the
       whole outline.
   * - mineola_dec.v
     - Final netlist without fill cells
   * - mineola_dec_slow.lib
     - Timing model at the slow corner (1.08 V, 125 C)
   * - mineola_dec_fast.lib
     - Timing model at the fast corner (1.32 V, -40 C, with the SRAM macros at -55 C)
   * - mineola_dec_slow.spef, mineola_dec_fast.spef
     - Parasitics of the final layout. The kit's extraction rules hold one model, so both files are the same.
   * - mineola_dec.sdc
     - Functional constraints as read on the final layout, with propagated clocks

Each timing model is written in a session that has only its own corner loaded, from the functional
constraints without their driving cells. The models leave out path exceptions given with -through or -to. In
these constraints such exceptions bound only the paths between the two clocks inside the block, so no port
arc depends on them. No model of the shift mode is handed off, and shift timing is checked inside the block.

Outline and pins
----------------

The edges below are those of the block placed unrotated (R0). Its pins lie on Metal3 on the west and east
edges and on Metal2 on the north and south edges, and the LEF gives every position.

.. list-table::
   :header-rows: 1
   :widths: 10 45 30 15

   * - Edge
     - Ports
     - Span (um from the lower-left corner)
     - Layer
   * - West
     - key and ciphertext streams, core_clk, core_rst_n
     - y 206.5 to 968.9
     - Metal3
   * - East
     - err_tdata, err_tvalid, err_tlast, err_tready, err_reject
     - y 206.5 to 968.9
     - Metal3
   * - North
     - AHB-Lite, irq, hclk, hresetn
     - x 1,669.0 to 2,292.9
     - Metal2
   * - South
     - scan_en, test_mode, scan_in, scan_out, bist_start, bist_done, bist_fail
     - x 1,669.0 to 2,292.9
     - Metal2

The block routes on Metal1 to TopMetal1 and draws nothing on TopMetal2, which is left to the chip. The chip
can route signals and its own grid over the block on TopMetal2.

Supplies
--------

The block has one supply domain. Its pins are VDD and VSS, and the SRAM macros' periphery, array and ground
pins (VDD!, VDDARRAY!, VSS!) are tied to them inside. The supply pins are the block's TopMetal1 straps, 24 for
each net, 4.0 um wide and running north to south over the core height. VDD and VSS straps form pairs 4.0 um
apart at a pitch of 98.28 um, with the outer pairs 12 um inside the core edges. The chip joins them from its
TopMetal2 grid. Nothing of the block's grid lies on TopMetal2.

The block's grid is held to a static IR drop of 2.5% of the supply per rail, from its TopMetal1 pins to every
cell and macro. The drop in the chip's grid up to those pins adds to it, so the chip's budget must cover both.
Sign-off feeds the block's grid only at 96 points a net, where a TopMetal2 grid of the chip with a 300 um pitch
(horizontal straps at y = 140, 440, 740 and 1,040 um) would meet the block's TopMetal1 straps. At the
workload's power (46.2 mW, typical corner) the block's own drop is then 0.63 mV (0.05%) on each rail. A chip
grid sparser than that moves the feeds apart and raises the block's share.
The grid's sizing and its power estimate are derived in the specification (section Power grid).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - core_clk
     - 8.70 ns (115 MHz), setup uncertainty 0.26 ns, hold uncertainty 0.05 ns
   * - hclk
     - 20.0 ns (50 MHz), asynchronous to core_clk, setup uncertainty 0.6 ns, hold uncertainty 0.05 ns
   * - core_rst_n
     - Asserted and released at any time, with no relation to either clock. Held low for at least 8 core_clk
       cycles and 4 hclk cycles, with both clocks running.
   * - hresetn
     - Asserted at any time and released synchronously to hclk, on an hclk edge within the 10 ns input budget.
       Held low for at least 4 hclk cycles.

The block builds its own clock trees. Port budgets count from the mean clock arrival at the block's registers,
so chip timing must use the Liberty models, which hold that insertion delay.

The two resets need no order between them. After both, KEY_LOAD_EN is 0 and the key is invalid, so software
must set KEY_LOAD_EN and the key store must send a key frame before the first ciphertext is taken. A core reset
alone cuts off an error frame that is being sent, without its err_tlast, so the hash engine must be reset with
the core or drop a frame that does not end.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - Functional
     - scan_en and test_mode held at 0. scan_in is timed like the stream inputs and should be tied or driven.
       scan_out follows the last register of each chain.
   * - Shift
     - scan_en and test_mode held at 1, core_clk and hclk driven from one 25 MHz source in phase, and
       core_rst_n held high. Eight chains shift from scan_in[i] to scan_out[i].

In shift mode scan_in and scan_out have 10.0 ns budgets against the 40.0 ns clock, and the other ports keep
their functional budgets. The chains are stitched by location after the first global placement, so their
lengths follow from the layout and are written to the placement log. The last chain begins in the hclk domain
and changes to core_clk once through a lockup latch. No capture mode is constrained, and no test patterns are
delivered with the block.

The SRAM macros are tested by the block's own BIST, started by a rising edge on bist_start. bist_done and the
seven bist_fail bits report the result on the south edge, and the same levels can be read in BIST_RESULT. A
BIST destroys the key, so a key frame must follow it (mineola-dec interface, section SRAM BIST).

Open items
----------

What is not signed off yet, with its figures, is listed in the README.
