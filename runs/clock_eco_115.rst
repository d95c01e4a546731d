Clock ECO of release 3.1 at 115 MHz
===================================

Release 3.1 holds every pin of both clock trees within 150 ps of transition at the slow and fast corners, in func
and in shift mode (specification, section Clock transition limit). At 115 MHz this is done by a clock ECO on the
routed ECO layout of release 1.2, in the configuration ``mineola_dec_clock_eco`` (settings
``flow/clock_eco_115.tcl``, build folder ``build/clock_eco``). Run clock_eco_115_trial (``make clock-eco-trial``)
made the first round's changes and legalized them without routing. Run clock_eco_115 (``make
clock-eco-layout``) ran the stage to its end, and then the views, the clock check on both extractions and the
before-and-after margins (``make clock-eco-margins``) were run on its layout.

The run showed that release 1.2's tree meets the limit with 16 cells added, 1 removed and 6 resized, no cell
moved, in three routed rounds, and that every margin the changes touch stays positive. The worst tree pin is
131.3 ps at the slow corner on the flow's extraction, 1.3 ps over the aim, and 141.2 ps on sign-off's. Setup at
the slow corner improves from +2.008 to +2.076 ns, and hold at the fast corner falls from +0.060 to +0.039 ns.

Start
-----

The start is ``build/eco/flow/5_final.def`` of release 1.2 (sha256 d48587207f5b..., the routed DEF of the closure
run of release 1.2), where 23 tree pins exceed 150 ps at the slow corner. Measured as the stage measures (slow
corner, func mode, flow's extraction), 13 nets had a pin over the 130 ps aim, and 4 of them were over 150 ps::

   over clknet_leaf_0_core_clk 227.9 ps at sram_clock_buffer_0/A, driven by clkbuf_leaf_0_core_clk sg13g2_buf_16
   over clknet_0_u_out__0009_ 158.5 ps at clkbuf_leaf_0_u_out__0009_/A, driven by clkbuf_0_u_out__0009_ sg13g2_buf_2
   over clknet_leaf_0_u_eval_g_cell_3__u_cell__0001_ 155.2 ps at u_eval.g_cell\[3\].u_cell.clockgate$_1/CLK, driven by clkbuf_leaf_0_u_eval_g_cell_3__u_cell__0001_ sg13g2_buf_2
   over clknet_0_u_out__0006_ 153.8 ps at clkbuf_leaf_0_u_out__0006_/A, driven by clkbuf_0_u_out__0006_ sg13g2_buf_2
   over clknet_0_u_bist__0001_ 149.9 ps at clkbuf_leaf_0_u_bist__0001_/A, driven by clkbuf_0_u_bist__0001_ sg13g2_buf_8
   over clknet_0_u_keyeq__00392_ 148.5 ps at clkbuf_3_6_0_u_keyeq__00392_/A, driven by clkbuf_0_u_keyeq__00392_ sg13g2_buf_16
   over u_eval.u_loc_store._0003_ 146.7 ps at clkbuf_0_u_eval_u_loc_store__0003_/A, driven by u_eval.u_loc_store.u_gate.u_cell sg13g2_slgcp_1
   over clknet_leaf_9_core_clk 136.1 ps at clkbuf_4_3__f_core_clk/A, driven by clkbuf_leaf_9_core_clk sg13g2_buf_16
   over clknet_2_0__f_core_clk 133.8 ps at clkbuf_leaf_2_core_clk/A, driven by clkbuf_2_0__f_core_clk sg13g2_buf_16
   over clknet_1_0_0_core_clk 133.0 ps at clkbuf_2_0__f_core_clk/A, driven by clkbuf_1_0_0_core_clk sg13g2_buf_8
   over clknet_0_u_keyeq__00391_ 131.3 ps at clkbuf_leaf_5_u_keyeq__00391_/A, driven by clkbuf_0_u_keyeq__00391_ sg13g2_buf_8
   over clknet_leaf_2_core_clk 130.9 ps at sram_clock_buffer_6/A, driven by clkbuf_leaf_2_core_clk sg13g2_buf_16
   over clknet_6_14__f_core_clk 130.6 ps at clkbuf_leaf_87_core_clk/A, driven by clkbuf_6_14__f_core_clk sg13g2_buf_1

The worst net is driven by a buf_16 with eight loads 169 to 789 um away and 0.41 pF, of which 0.34 pF is wire. No
site is free within 10 um of it, so neither a larger driver nor a copy can be placed there, and the net was
repaired by moving loads to other taps.

Stage
-----

The stage (``flow/clock_eco.tcl``) works as the specification's section Clock transition limit describes. Each
round measures the routed layout as the clock check does, tunes the SRAM clock leads and the hclk match, and then
takes the nets over the aim of 130 ps from the root down. For each one it tries a larger driver, copies of the
driver beside it, a buffer behind a clock gate (split), or moving the farthest loads to other taps. Before a change
is made, its slew and the arrival shift at every register and macro clock pin behind it are estimated at both
corners. Changed cells are legalized with all other cells locked, and the nets on their pins are routed again and
extracted. At 115 MHz no SRAM clock lead may end more than 0.02 ns shorter than at the start, since hold into the
macros at the fast corner is release 1.2's thinnest margin, and only leads over 1.05 ns are trimmed.

Changes
-------

The table lists every repair of run clock_eco_115 (``build/clock_eco/flow/reports/5_clock_eco_changes.txt``).
Estimate is the estimated worst slew of the net after the change, in ps. Sinks is the number of register and
macro clock pins whose estimated arrival moves, and the next two columns give the range of that shift at the
slow and fast corners (negative is earlier). The distance is that of the new or larger cell from its given
place. Copies are named clock_eco_clone_N (clone_N below) and drive clock_eco_clone_N_net. A delay cell at a
driver's input takes back the early shift of a resize, with the shift given in parentheses. An asterisk marks an
estimate that missed the aim, taken as the lowest of all candidates.

=====  ============================================  ========  =====  ================  ================  ====================================================
Round  Net                                           Estimate  Sinks  Slow (ns)         Fast (ns)         Change
=====  ============================================  ========  =====  ================  ================  ====================================================
1      clknet_1_0_0_core_clk                         93.6      8940   -0.041            -0.008            buf_8 to buf_16, 1.0 um
1      clknet_2_0__f_core_clk                        123.4     8940   -0.049 to +0.002  -0.023 to -0.007  copy buf_8 clone_0, 3.8 um
1      clknet_leaf_2_core_clk                        112.6     5206   -0.031 to +0.011  -0.016 to +0.007  copy buf_8 clone_1, 3.8 um
1      clknet_leaf_0_core_clk                        129.6     3734   -0.323 to +0.070  -0.167 to +0.026  retap sram_clock_buffer_3, clkbuf_leaf_4_core_clk to
                                                                                                          clknet_3_0__f_core_clk; sram_clock_buffer_4 to
                                                                                                          clknet_2_0__f_core_clk
1      clknet_leaf_9_core_clk                        109.8     3310   -0.047 to +0.007  -0.025 to +0.004  copy buf_8 clone_2, 3.9 um
1      u_eval.u_loc_store._0003_                     78.1      98     +0.024            +0.010 to +0.011  split buf_2, 2.4 um
1      clknet_0_u_keyeq__00392_                      123.2     1644   +0.012 to +0.046  +0.001 to +0.009  copy buf_8 clone_3, 7.6 um
1      clknet_0_u_bist__0001_                        97.5      157    +0.012 to +0.014  +0.011            buf_8 to buf_16, 8.1 um
1      clknet_leaf_0_u_eval_g_cell_3__u_cell__0001_  93.2      82     -0.028 to +0.020  -0.010 to +0.007  buf_2 to buf_4, 12.5 um
1      clknet_0_u_out__0009_                         95.0      6      -0.038 to -0.031  -0.013 to -0.010  buf_2 to buf_4, 5.7 um
1      clknet_6_14__f_core_clk                       76.7      3      -0.053            -0.017            buf_1 to buf_2, buf_1 at its input (+0.038 / +0.018)
1      clknet_0_u_out__0006_                         84.9      6      -0.060            -0.021 to -0.020  buf_2 to buf_4, 5.7 um, buf_1 at its input (+0.035 / +0.016)
2      clknet_2_0__f_core_clk                        112.0     8940   -0.043 to +0.017  -0.008 to +0.014  copy buf_16 clone_4, 3.8 um
2      clock_eco_clone_0_net                         137.4*    8940   -0.154 to +0.037  -0.052 to +0.027  2 copies buf_16 clone_5 and clone_6, 6.2 and 7.6 um
2      clknet_leaf_0_core_clk                        97.2      5579   -0.159 to +0.021  -0.099 to +0.010  retap sram_clock_buffer_2 to clknet_leaf_2_core_clk
2      u_bist._0001_                                 78.3      157    +0.045            +0.016            split buf_2, 3.8 um
2      u_keyeq._00392_                               101.3     1644   +0.013 to +0.014  +0.003 to +0.004  split buf_2, 4.0 um
3      clknet_1_0_0_core_clk                         123.3     5630   -0.038 to +0.003  -0.031 to +0.003  2 copies buf_16 clone_7 and clone_8, 7.6 and 7.6 um
3      clock_eco_clone_6_net                         104.7     1897   -0.242 to +0.030  -0.148 to +0.011  retap sram_clock_buffer_5 to clknet_1_0_0_core_clk
3      clock_eco_clone_0_net                         90.3      1897   -0.048 to +0.003  -0.010 to +0.001  buf_8 to buf_16, 5.8 um
=====  ============================================  ========  =====  ================  ================  ====================================================

Clock tuning in the same rounds removed one hclk delay cell (hclk_delay9439, hclk registers 0.076 ns late) in round
1. It gave the clock buffers of u_err_buf0, u_key_bank2 and u_key_bank3 earlier taps 441 to 1,297 um away in round
1, moved those of u_err_buf0 and u_key_bank3 again and that of u_err_buf1 in round 2, and added a tune buffer for
u_key_bank1 in round 2 and for u_key_bank2 in round 3.

Two changes of round 1 made new slow nets. The earlier tap of u_key_bank2's clock buffer (sram_clock_buffer_5)
hung it on clock_eco_clone_0_net 1,297 um away, and the copy of the buf_16 behind the key equation's ring gate
left the gate driving two buffers. Round 2 copied clone_0 twice and split behind the gate, and round 3 moved
sram_clock_buffer_5 to clknet_1_0_0_core_clk. The table below gives each round as measured on the routed layout
(slow corner, no derates). The SRAM leads are in the order u_ct_buf, u_err_buf0, u_err_buf1 and u_key_bank0 to
u_key_bank3.

=====  ===========  ==================================================  =========  =========  =========================================
Round  Nets routed  Over the aim after routing, worst pin               Core mean  hclk less  SRAM leads (ns)
                                                                        (ns)       core (ns)
=====  ===========  ==================================================  =========  =========  =========================================
start               13 nets, 227.9 ps at sram_clock_buffer_0/A          1.826      +0.076     0.623 0.744 0.743 0.639 0.644 0.802 0.724
1      29           6 nets, 271.2 ps at sram_clock_buffer_5/A           1.865      -0.070     0.787 0.710 0.697 0.838 1.081 0.843 0.778
2      16           4 nets, 150.4 ps at clock_eco_clone_4/A             1.781      +0.014     0.720 0.809 0.764 0.748 0.905 0.896 0.893
3      8            1 net, 131.3 ps at clkbuf_leaf_5_u_keyeq__00391_/A  1.777      +0.018     0.709 0.800 0.754 0.737 0.894 1.036 0.935
4      0            no change, stage ends
=====  ===========  ==================================================  =========  =========  =========================================

The net left over the aim is clknet_0_u_keyeq__00391_, a buf_8 driving six leaf buffers, unchanged from the
start. A buf_16 (estimated 83.3 ps) finds no room within 10 um, nor does any set of copies, so it stays under the
limit at 131.3 ps. The first detailed route pass of rounds 1 to 3 left 42, 22 and 17 violations, which the router
repaired, and the stage ended with ``0 design rule violations, 0 antenna violations``. The global route of round
2 reported 9 gcell edges over their adjusted capacity by 9 tracks, all with free tracks.

Legalization
------------

The largest accepted displacement is 12.5 um, the buf_2 to buf_4 of clknet_leaf_0_u_eval_g_cell_3__u_cell__0001_
three rows away, within the rule. Every other new or larger cell landed 0 to 8.1 um from its given place. The
stage refused these, each in every round where it was tried::

   no room for clock_eco_clone_2 within 10 um (23.00 um away)          (round 1, copies on clknet_leaf_0_core_clk)
   no room for clock_eco_clone_7 within 10 um (20.63 um away)          (round 2, the same, 20.63 to 47.92 um)
   no room for clkbuf_0_u_keyeq__00391_ within 10 um (19.10 um away)   (rounds 1 to 4, buf_16)
   no room for clock_eco_clone_4 within 10 um (13.50 um away)          (rounds 1 to 4, copies for it, 13.50 to 25.62 um)

For a candidate with several copies the line gives the first copy's distance only. The legalizer put the second
copy of round 1's candidate for clknet_leaf_0_core_clk 839.6 um away, which the stage refused with it.

Counts against the goals
------------------------

===================  ===========  =============  =============  ===========  ==============================
Run                  Cells added  Cells removed  Cells resized  Cells moved  Nets routed again
===================  ===========  =============  =============  ===========  ==============================
clock_eco_115_trial  7            1              6              0            29
clock_eco_115        16           1              6              0            29, 16 and 8 in rounds 1 to 3
goal                 21           3              12             6            116
===================  ===========  =============  =============  ===========  ==============================

A comparison of the start and final DEF files net by net finds every data cell in place and 105 nets with other
wires. Of these, 45 are clock nets (16 new and 1 removed with its delay cell), and 60 are data nets whose wires
the detailed router changed while it repaired its violations. A count of nets routed again from the DEF files
includes them.

Margins
-------

Before is the start layout and after the ECO layout, each timed on its views' SPEF (sign-off's extraction) by
``make clock-eco-margins`` (``build/clock_eco/margins/table.txt``). Lists of seven follow the order u_ct_buf,
u_err_buf0, u_err_buf1, u_key_bank0 to u_key_bank3. Insertion delays are without derates.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - Setup, func, slow / fast (ns)
     - +2.008 / +3.679
     - +2.076 / +3.660
   * - Setup, shift, slow / fast (ns)
     - +2.821 / +6.365
     - +2.798 / +6.357
   * - Hold, func and shift, slow / fast (ns)
     - +0.198 / +0.060
     - +0.165 / +0.039
   * - Hold into the macros, fast (ns)
     - +0.060 +0.110 +0.099 +0.070 +0.095 +0.121 +0.083
     - +0.057 +0.132 +0.107 +0.080 +0.194 +0.263 +0.177
   * - Key bank read setup, slow (ns)
     - +2.035 +2.008 +2.165 +2.050
     - +2.076 +2.181 +2.397 +2.216
   * - SRAM clock leads, slow (ns)
     - 0.635 0.748 0.747 0.651 0.660 0.822 0.721
     - 0.721 0.815 0.758 0.756 0.908 1.056 0.953
   * - SRAM clock leads, fast (ns)
     - 0.243 0.317 0.317 0.256 0.264 0.341 0.294
     - 0.292 0.343 0.318 0.301 0.389 0.482 0.422
   * - hclk less core_clk, register means, slow / fast (ns)
     - +0.049 / +0.024
     - -0.005 / -0.039
   * - Port registers' offset from the core_clk mean, slow / fast (ns, bound 0.5)
     - 0.130 / 0.080
     - 0.134 / 0.067
   * - Port register margin, core_clk, slow / fast (ns)
     - +0.370 / +0.420
     - +0.366 / +0.433
   * - core_clk insertion delay min / mean / max, slow (ns)
     - 1.734 / 1.854 / 2.000
     - 1.653 / 1.801 / 1.961
   * - core_clk insertion delay min / mean / max, fast (ns)
     - 0.726 / 0.784 / 0.869
     - 0.733 / 0.802 / 0.876
   * - core_clk register skew, slow / fast (ns)
     - 0.266 / 0.142
     - 0.307 / 0.143

Every SRAM lead is longer at both corners, and hold into every macro improves but into u_ct_buf, which loses
3 ps. The worst hold at the fast corner moved from u_ct_buf's data input to
``u_bist.din[38]$_DFFE_PP0P_/SCD`` from ``u_ctrl.key_pending$_DFF_PP0_/Q`` (+0.039 ns in both modes), whose
capture register hangs behind the BIST clock gate. The resize and the split on that gate's tree make its
registers later by an estimated 0.011 and 0.016 ns at the fast corner.

Clock check
-----------

The clock check (``make clock-eco-check-clock``, ``build/clock_eco/checks/clock``) passed at both corners in both
modes, on the flow's extraction and on the views' SPEF. Shift mode gives the same figures as func. From the logs
of the slow and fast corners, flow's extraction first::

   clock (slow, func): tree slew PASS, 13503 pins of 2237 clock nets within 150.0 ps, worst 131.3 ps at clkbuf_leaf_5_u_keyeq__00391_/A
   clock (fast, func): tree slew PASS, 13503 pins of 2237 clock nets within 150.0 ps, worst 97.8 ps at clock_eco_clone_4/A
   clock (slow, func): tree slew PASS, 13503 pins of 2237 clock nets within 150.0 ps, worst 141.2 ps at clkbuf_leaf_5_u_keyeq__00391_/A
   clock (fast, func): tree slew PASS, 13503 pins of 2237 clock nets within 150.0 ps, worst 86.6 ps at clock_eco_clone_4/A
   clock (slow, func): core_clk insertion delay min 1.628 ns, mean 1.777 ns, max 1.939 ns, skew 0.311 ns at 8933 register clock pins

The LEF of the views, less its antenna lines, equals that of release 1.2 (``make clock-eco-lef``).

Sign-off
--------

Whole run clock_eco_115_signoff (``signoff run signoff/mineola_dec_clock_eco.toml``, before its figures were
recorded) passed 30 checks and failed only ``record``, which had no row yet; run clock_eco_115_record (``--record
--only`` bench, size, placement, parasitics, corners, slack, constrained, exceptions, clocks, power, frozen, goals)
then wrote its 19 main figures to runs/signoff.csv and passed the frozen check and the targets::

   PASS  frozen       5 of 5 items passed, 227 s        (ports, pins, pin_order, outline, logic)
   PASS  electrical   19 of 19 items passed, 253 s
   PASS  slack        42 of 42 items passed, 256 s
   PASS  drc          3 of 3 items passed, 2087 s
   PASS  lvs          12 of 12 items passed, 715 s
   PASS  mutants      2 of 2 items passed, 2329 s
   SIGNOFF FAIL mineola_dec_clock_eco (not signed off): 30 passed; failed: record
   PASS  goals        10 of 10 items passed, 0 s        (clock_eco_115_record)

Sign-off's counts: 16 cells added, 1 removed, 6 resized, 5 moved (each a resized cell, the farthest 12.5 um),
103 nets routed again. Setup +2.076 ns (slow, func), +2.798 ns (slow, shift); hold +0.165 / +0.099 / +0.039 ns at
slow / typical / fast in func and shift; port register skew 0.134 ns; clock slew at the clock pins 83 ps at the
typical corner; power 27.43 mW; IR drop 0.052%; DRC 0; mutants 27 of 30 and 15 of 20. The slew check reads the
clock transition limit from the constraints and passes. The closure run of release 3.1 repeats the whole run
(release notes, section Release 3.1).



What failed on the way
----------------------

* Displacement. The first trials held new and larger cells within 10 um in any direction. Around
  clkbuf_leaf_0_core_clk no site is free within 10 um in x over 14 um up and down, its copies landed 23 um away
  and were refused, and the buf_2 to buf_4 upsizing of clknet_leaf_0_u_eval_g_cell_3__u_cell__0001_ landed
  12.5 um away, three rows up or down. The rule now reads 10 um along the rows and three rows (11.34 um) across.
* Wide rule. A non-default rule of 1.0 um width and spacing on Metal4 and Metal5 for nets held up by wire
  resistance made them slower after routing. clknet_leaf_0_core_clk went from 228.2 to 275.2 ps, and the rule was
  dropped.
* Keeping the core registers' mean. Delay cells on the trunk were to keep the core_clk register mean at the
  start's. The smallest cell's step of 0.15 ns exceeded twice the tolerance and the mean oscillated, and the
  115 MHz trunk had no room for them. The option is off (``CLOCK_KEEP_CORE_MEAN 0``), and the hclk match is kept
  instead.
* Names. A copy and its net had the same name, which sign-off's netlist reader refused (``Cannot add cell
  clock_eco_clone_0 because a signal with the same name was already created``). Nets of new cells now end in
  ``_net``.
* Retap loop. A retap moved two SRAM clock buffers onto each other's nets. Taps below the net are now excluded.

Not run
-------

* The release bars (``make clock-eco-release``) were not run on this layout outside the closure run.
* Nothing of ``make checks-clock-eco`` was left out. It passed in full (exit 0): four-state on the RTL, the
  synthesized and the final netlist; scan shift through 8 chains of 1,121 to 1,128 flops at 25 MHz; scan capture
  (9,017 flops, 39 RTL and 317 inferred clock gates); fanout 15 loads at most (limit 16); the clock check on both
  extractions as above; TopMetal2 0 violations; grid current worst wire 12.6% and worst via 1.0% of their limits;
  views check 0 failed; power 27.41 mW by unit and kind; the margins table; the LEF comparison.
