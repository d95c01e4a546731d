Clock ECO of release 3.1 at 150 MHz
===================================

The 150 MHz grade takes the clock transition limit of release 3.1 (specification, section Clock transition limit)
by a clock ECO on its routed layout of release 2.0, in the configuration ``mineola_dec_150_clock_eco`` (settings
``flow/clock_eco_150.tcl``, build folder ``build/g150_clock_eco``). Run clock_eco_150_trial (``make
g150-clock-eco-trial``) made the first round's changes and legalized them without routing. Run clock_eco_150
(``make g150-clock-eco-layout``) ran the stage to its end, and then the views, the clock check on both
extractions and the before-and-after margins (``make g150-clock-eco-margins``) were run on its layout.

The run brought the grade's tree from 35 pins over 150 ps to one, with 14 cells added, 6 removed and 10 resized,
no cell moved, in six routed rounds. The one pin left is the input of key bank 1's SRAM clock buffer,
sram_clock_buffer_4/A, at 162.7 ps on the flow's extraction and 158.1 ps on sign-off's, at the slow corner. Three
attempts on it failed (below). Sign-off's lock takes no project row into the list of open items (a run with the
row in ``tb/pending`` failed its lock check: "1 pending rows are not on the locked list"), so the pin stands as a
listed miss in the verification notes and the release notes, with its figure and cause; the clock check fails on
it, ``make signoff`` fails with it, and the configuration is therefore not signed off. Every timing margin
that the changes touch stays positive, and setup at the slow corner improves from +0.091 to +0.206 ns.

Start
-----

The start is ``build/g150/flow/5_final.def`` of release 2.0 (sha256 d9834107fe58..., the routed DEF of the closure
run of release 2.0). Measured as the stage measures (slow corner, func mode, flow's extraction), 13 nets had a pin
over the 130 ps aim, and 5 of them were over 150 ps::

   over clknet_leaf_49_core_clk 448.5 ps at clkbuf_leaf_60_core_clk/A, driven by clkbuf_leaf_49_core_clk sg13g2_buf_2
   over clknet_1_0_0_core_clk 321.2 ps at sram_clock_buffer_2/A, driven by clkbuf_1_0_0_core_clk sg13g2_buf_16
   over clknet_2_0__f_u_bist__0001_ 179.0 ps at clkbuf_leaf_9_u_bist__0001_/A, driven by clkbuf_2_0__f_u_bist__0001_ sg13g2_buf_8
   over clknet_2_0__f_core_clk 176.9 ps at clkbuf_leaf_3_core_clk/A, driven by clkbuf_2_0__f_core_clk sg13g2_buf_16
   over clknet_0_u_keyeq__00392_ 170.9 ps at clkbuf_3_5_0_u_keyeq__00392_/A, driven by clkbuf_0_u_keyeq__00392_ sg13g2_buf_8
   over u_err_buf0._017_ 164.8 ps at clkbuf_leaf_0_u_err_buf0__017_/A, driven by u_err_buf0.u_dout_gate.u_cell sg13g2_slgcp_1
   over clknet_0_u_out__0006_ 148.2 ps at clkbuf_leaf_0_u_out__0006_/A, driven by clkbuf_0_u_out__0006_ sg13g2_buf_2
   over u_keyeq._00398_ 147.5 ps at clkbuf_leaf_1_u_keyeq__00398_/A, driven by u_keyeq.g_token_gate\[1\].u_gate.u_cell sg13g2_slgcp_1
   over clknet_leaf_1_u_syn__0098_ 143.0 ps at u_syn.g_cell\[3\].u_cell.clockgate$_2/CLK, driven by clkbuf_leaf_1_u_syn__0098_ sg13g2_buf_4
   over clknet_0_u_bist__0001_ 140.4 ps at clkbuf_2_0__f_u_bist__0001_/A, driven by clkbuf_0_u_bist__0001_ sg13g2_buf_8
   over clknet_5_10__f_core_clk 137.2 ps at clkbuf_leaf_78_core_clk/A, driven by clkbuf_5_10__f_core_clk sg13g2_buf_2
   over clknet_leaf_34_core_clk 133.2 ps at u_eval.clockgate$_11/CLK, driven by clkbuf_leaf_34_core_clk sg13g2_buf_4
   over clknet_0_u_eval_g_cell_3__u_cell__0005_ 130.3 ps at u_eval.g_cell\[3\].u_cell.a2\[2\]$_DFFE_PP0P_/CLK, driven by clkbuf_0_u_eval_g_cell_3__u_cell__0005_ sg13g2_buf_1

The worst net is driven by a buf_2 through 1 mm of detoured Metal3 to two loads 46 and 108 um away. The second
is the level-1 net, a buf_16 at (704, 474) um that feeds all seven SRAM clock buffers and the core trunk, 0.48 pF
with loads up to 1,583 um away. As the clock check reads them at the start, the core_clk register mean was
1.886 ns, hclk 0.027 ns earlier, and the SRAM leads 1.092 (u_ct_buf), 1.089 and 1.090 (u_err_buf0 and 1) and
1.078, 1.010, 1.087 and 1.012 ns (u_key_bank0 to 3).

Stage
-----

The stage is that of the 115 MHz configuration (run record Clock ECO of release 3.1 at 115 MHz), with the grade's
budgets. Key bank leads stay at 0.96 ns or more and the other macros' at 0.82 ns or more, as the clock check reads
them, and leads over 1.10 ns are trimmed. The error buffers' clock buffers may take taps up to 0.35 ns later, any
SRAM clock buffer one up to 0.3 ns earlier, and the hclk registers' mean stays within 0.05 ns of the core
registers'. ``CLOCK_ECO_OPEN`` lists sram_clock_buffer_4/A, so the stage ends with that pin over the limit
instead of failing.

Changes
-------

The table lists every repair of run clock_eco_150 (``build/g150_clock_eco/flow/reports/5_clock_eco_changes.txt``),
with the columns of the 115 MHz record. An asterisk marks an estimate that missed the aim, taken as the lowest of
all candidates.

=====  =======================================  ========  =====  ================  ================  =============================================================
Round  Net                                      Estimate  Sinks  Slow (ns)         Fast (ns)         Change
=====  =======================================  ========  =====  ================  ================  =============================================================
1      clknet_1_0_0_core_clk                    199.1*    8940   -0.122 to -0.016  -0.090 to -0.004  copy buf_8 clone_0, 5.4 um
1      clknet_2_0__f_core_clk                   118.1     8938   -0.058 to +0.019  -0.019 to +0.014  copy buf_16 clone_1, 5.1 um
1      clknet_0_u_keyeq__00392_                 105.5     1644   -0.028 to -0.027  -0.004 to -0.003  buf_8 to buf_16, 6.9 um
1      clknet_0_u_bist__0001_                   89.5      157    -0.012 to -0.008  +0.002 to +0.003  buf_8 to buf_16, 1.0 um
1      u_err_buf0._017_                         91.3      16     +0.018 to +0.019  +0.008            split buf_2, 3.8 um
1      clknet_leaf_1_u_syn__0098_               80.0      208    -0.105 to +0.003  -0.039 to +0.001  buf_4 to buf_8, 5.4 um, buf_2 at its input (+0.014 / +0.007)
1      clknet_leaf_34_core_clk                  74.5      177    -0.097 to +0.003  -0.036 to +0.001  buf_4 to buf_8, 1.9 um, buf_2 at its input (+0.022 / +0.010)
1      u_keyeq._00398_                          81.7      16     +0.035 to +0.039  +0.014 to +0.016  split buf_2, 4.5 um
1      clknet_2_0__f_u_bist__0001_              117.3     157    -0.084 to +0.005  -0.024 to +0.002  buf_8 to buf_16
1      clknet_0_u_out__0006_                    81.3      6      -0.059 to -0.058  -0.019            buf_2 to buf_4, 8.7 um, buf_1 at its input (+0.031 / +0.015)
1      clknet_leaf_49_core_clk                  88.5      12     -0.027 to -0.023  -0.008 to -0.007  buf_2 to buf_4, 8.6 um
1      clknet_5_10__f_core_clk                  84.8      8      -0.042 to -0.039  -0.013 to -0.012  buf_2 to buf_4
1      clknet_0_u_eval_g_cell_3__u_cell__0005_  76.3      4      -0.016            -0.007            buf_1 to buf_2, 8.6 um
2      clknet_1_0_0_core_clk                    168.9*    8940   -0.079 to +0.023  -0.029 to +0.015  copy buf_16 clone_2, 11.3 um
2      clock_eco_clone_0_net                    191.5*    8940   -0.055 to +0.013  -0.012 to +0.007  buf_8 to buf_16, 11.1 um
3      clknet_0_core_clk                        104.0     8940   -0.018 to -0.017  -0.001            buf_8 to buf_16
3      clock_eco_clone_0_net                    183.9*    8939   +0.010 to +0.017  +0.008 to +0.013  copy buf_16 clone_3, 5.1 um
3      clock_eco_clone_2_net                    165.4*    8938   -0.032 to +0.054  -0.029 to +0.024  retap sram_clock_buffer_6 to clknet_1_0_0_core_clk
4      clock_eco_clone_2_net                    144.7*    8940   -0.018 to +0.019  -0.011 to +0.009  copy buf_8 clone_4, 8.5 um
4      clock_eco_clone_0_net                    190.1*    5075   +0.033 to +0.223  +0.021 to +0.116  retap sram_clock_buffer_2 to clknet_2_0__f_core_clk
4      clknet_1_0_0_core_clk                    116.6     8940   -0.044 to +0.009  -0.017 to +0.006  copy buf_8 clone_5, 11.3 um
5      clknet_2_0__f_core_clk                   118.6     8934   -0.055 to +0.012  -0.034 to +0.009  copy buf_8 clone_6, 4.8 um
6      clock_eco_clone_3_net                    143.9*    1470   +0.047 to +0.192  +0.022 to +0.078  retap sram_clock_buffer_1 to clone_6_net
6      clknet_2_0__f_core_clk                   122.6     8935   -0.027 to +0.009  -0.019 to +0.008  copy buf_8 clone_7, 9.0 um
=====  =======================================  ========  =====  ================  ================  =============================================================

Clock tuning removed both hclk delay cells, hclk_delay9568 in round 1 (hclk registers 0.118 ns late) and
hclk_delay9566 in round 3 (0.077 ns late). It removed the four key bank tune buffers in rounds 1 and 3, whose
leads the repairs had brought to 0.917 to 0.936 ns on the estimates, and added one for u_key_bank2 in round 6
(lead 1.102 ns). A tune buffer added for u_key_bank0 in round 5 was removed in the same round. Where a copy or a
retap had put an error buffer's clock buffer on a later net, tuning gave it the earlier tap clknet_2_0__f_core_clk
(sram_clock_buffer_2 in round 5, 929 um away, and sram_clock_buffer_1 in round 6, 881 um away). In round 4 the lead
of u_err_buf1 was 0.811 ns on the estimates, under its 0.820 ns floor, with no earlier tap.

The level-1 net took most of the rounds. No copy of its buf_16 met the aim, and the best ones left the error
buffers' clock buffers, about 1.4 mm east of the driver, on slow nets (264.8, 211.8 and 262.1 ps at
sram_clock_buffer_2/A after rounds 1 to 3). Rounds 4 to 6 moved both to clknet_2_0__f_core_clk. The table gives
each round on the routed layout, as the clock check reads it (slow corner, no derates), with the SRAM leads in the
order u_ct_buf, u_err_buf0, u_err_buf1 and u_key_bank0 to u_key_bank3.

=====  ===========  ==============================================  =========  =========  =========================================
Round  Nets routed  Over the aim after routing, worst pin           Core mean  hclk less  SRAM leads (ns)
                                                                    (ns)       core (ns)
=====  ===========  ==============================================  =========  =========  =========================================
start               13 nets, 448.5 ps at clkbuf_leaf_60_core_clk/A  1.886      -0.027     1.092 1.089 1.090 1.078 1.010 1.087 1.012
1      32           2 nets, 264.8 ps at sram_clock_buffer_2/A       1.754      +0.007     0.983 1.000 1.002 0.963 1.046 0.979 1.047
2      4            3 nets, 211.8 ps at sram_clock_buffer_2/A       1.734      +0.027     1.023 1.026 1.027 1.009 1.047 1.019 1.049
3      9            4 nets, 262.1 ps at sram_clock_buffer_2/A       1.691      -0.024     0.934 0.996 0.940 1.041 1.049 1.046 1.035
4      7            5 nets, 197.0 ps at sram_clock_buffer_1/A       1.715      -0.048     1.004 1.007 0.825 1.110 1.033 1.115 1.077
5      4            5 nets, 197.0 ps at sram_clock_buffer_1/A       1.702      -0.035     0.991 0.994 0.821 1.097 1.020 1.102 1.064
6      6            3 nets, 162.7 ps at sram_clock_buffer_4/A       1.694      -0.027     0.984 0.828 0.831 1.089 1.013 0.986 1.056
7      0            no change, stage ends
=====  ===========  ==============================================  =========  =========  =========================================

After round 6 the stage listed::

   still over clock_eco_clone_4_net 162.7 ps at sram_clock_buffer_4/A
   still over clock_eco_clone_2_net 142.8 ps at clock_eco_clone_1/A
   still over clknet_0_core_clk 131.1 ps at clock_eco_clone_2/A

The last two are under the limit, and no candidate that met the aim found room. The first detailed route pass of
rounds 1 to 6 left 36, 1, 25, 11, 17 and 9 violations, which the router repaired. Antenna repair added one jumper
in rounds 1, 2, 3 and 6, and the stage ended with ``0 design rule violations, 0 antenna violations``.

Open pin
--------

Key bank 1's clock buffer sram_clock_buffer_4 at (1260, 953) um is the only load of clock_eco_clone_4_net. Its
driver clock_eco_clone_4 is a buf_8 that round 4 placed at (695, 476) um as a copy of clock_eco_clone_2, itself a
buf_16 copy of the level-1 driver, so the net spans about 1 mm. Three attempts missed the limit:

#. Sizing clock_eco_clone_4 up to a buf_16 (estimated 116.0 to 116.6 ps in rounds 5 to 7) found no room within
   10 um and three rows (16.28 um away).
#. The only other tap with room under the fanout limit, clock_eco_clone_2_net, gave an estimated 169.0, 183.3 and
   196.9 ps in rounds 5 to 7.
#. A later tap nearer the macro would cut key bank 1's lead, 1.013 ns at the end, under its floor of 0.96 ns.

A wider wire is no remedy either, since the wide rule made such long nets slower (below).

Counts against the goals
------------------------

===================  ===========  =============  =============  ===========  =====================================
Run                  Cells added  Cells removed  Cells resized  Cells moved  Nets routed again
===================  ===========  =============  =============  ===========  =====================================
clock_eco_150_trial  7            3              9              0            32
clock_eco_150        14           6              10             0            32, 4, 9, 7, 4 and 6 in rounds 1 to 6
goal                 21           9              18             9            128
===================  ===========  =============  =============  ===========  =====================================

A comparison of the start and final DEF files net by net finds every data cell in place and 93 nets with other
wires. Of these, 53 are clock nets (14 new and 6 removed with their cells), and 40 are data nets whose wires the
detailed router changed while it repaired its violations. A count of nets routed again from the DEF files
includes them.

Margins
-------

Before is the start layout and after the ECO layout, each timed on its views' SPEF (sign-off's extraction) by
``make g150-clock-eco-margins`` (``build/g150_clock_eco/margins/table.txt``). Lists of seven follow the order
u_ct_buf, u_err_buf0, u_err_buf1, u_key_bank0 to u_key_bank3. Insertion delays are without derates.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - Setup, func, slow / fast (ns)
     - +0.091 / +1.599
     - +0.206 / +1.656
   * - Setup, shift, slow / fast (ns)
     - +1.175 / +4.355
     - +1.175 / +4.355
   * - Setup of hclk paths, func, slow (ns)
     - +0.091
     - +0.307
   * - Hold, func and shift, slow / fast (ns)
     - +0.297 / +0.080
     - +0.258 / +0.058
   * - Hold into the macros, fast (ns)
     - +0.214 +0.179 +0.207 +0.233 +0.178 +0.257 +0.170
     - +0.150 +0.058 +0.103 +0.215 +0.186 +0.198 +0.222
   * - Key bank read setup, slow (ns)
     - +0.337 +0.286 +0.336 +0.216
     - +0.315 +0.296 +0.206 +0.268
   * - SRAM clock leads, slow (ns, key bank floor 0.94)
     - 1.110 1.101 1.102 1.098 1.024 1.104 1.025
     - 0.973 0.842 0.833 1.070 1.027 0.976 1.065
   * - SRAM clock leads, fast (ns, floor 0.34)
     - 0.503 0.459 0.459 0.494 0.438 0.501 0.439
     - 0.443 0.346 0.361 0.476 0.466 0.443 0.486
   * - hclk less core_clk, register means, slow / fast (ns)
     - -0.054 / -0.047
     - -0.040 / -0.075
   * - Port registers' offset from the core_clk mean, slow / fast (ns, bound 0.5)
     - 0.076 / 0.028
     - 0.092 / 0.049
   * - Port register margin, core_clk, slow / fast (ns)
     - +0.424 / +0.472
     - +0.408 / +0.451
   * - core_clk insertion delay min / mean / max, slow (ns)
     - 1.801 / 1.914 / 2.355
     - 1.600 / 1.709 / 1.827
   * - core_clk insertion delay min / mean / max, fast (ns)
     - 0.795 / 0.842 / 1.001
     - 0.732 / 0.787 / 0.838
   * - core_clk register skew, slow / fast (ns)
     - 0.555 / 0.205
     - 0.227 / 0.107

The worst setup path at the slow corner is now the key bank 2 read (``u_key_bank2.dout_q[24]$_DFF_P_/D``,
+0.206 ns). The hclk path that was worst before, from scan_in[7] into ``u_reg_if.u_sync_status.meta[0]``, gained
0.216 ns. The worst hold at both corners is now into u_err_buf0 (``u_err_buf0.u_macro/A_ADDR[1]`` from
``u_out.addr[0][1]$_DFFE_PP0P_/Q``, +0.058 ns fast), whose lead the changes shortened from 0.459 to 0.346 ns at
the fast corner, 6 ps over its floor. The key bank leads keep at least 0.976 ns at the slow corner.

Clock check
-----------

The clock check (``make g150-clock-eco-check-clock``, ``build/g150_clock_eco/checks/clock``) fails at the slow
corner in both modes on the open pin alone, on both extractions, and passes at the fast corner, lead floors
included. At the slow corner the check stops at the slew failure, so its lead floors were not checked there. The
leads that it printed before are over them (key banks 0.986 to 1.089 ns against 0.94 ns, the others 0.828 ns or
more). Shift mode gives the same figures as func. From the logs, flow's extraction first::

   clock: FAIL, tree slew over 150.0 ps (slow, func) at 1 of 13162 pins of 2067 clock nets, worst sram_clock_buffer_4/A 162.7 ps
   clock (fast, func): tree slew PASS, 13162 pins of 2067 clock nets within 150.0 ps, worst 117.9 ps at clock_eco_clone_1/A
   clock: FAIL, tree slew over 150.0 ps (slow, func) at 1 of 13162 pins of 2067 clock nets, worst sram_clock_buffer_4/A 158.1 ps
   clock (fast, func): tree slew PASS, 13162 pins of 2067 clock nets within 150.0 ps, worst 103.9 ps at clock_eco_clone_1/A
   clock (slow, func): core_clk insertion delay min 1.583 ns, mean 1.694 ns, max 1.809 ns, skew 0.226 ns at 8933 register clock pins

The LEF of the views, less its antenna lines, equals that of release 1.2 (``make g150-clock-eco-lef``).

Sign-off
--------

Whole run clock_eco_150_signoff (``signoff run signoff/mineola_dec_150_clock_eco.toml``, before its figures
were recorded) passed 30 checks and failed only ``record``, which had no row yet; run clock_eco_150_record
(``--record --only`` as at 115 MHz) then wrote its 19 main figures and passed the frozen check and the targets.
Sign-off's electrical check passes with the limit in the constraints; it holds the clock pins at the typical
corner, so the open pin, a buffer input at the slow corner, fails only the clock check::

   PASS  frozen       5 of 5 items passed, 206 s        (ports, pins, pin_order, outline, logic)
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 2086 s
   SIGNOFF FAIL mineola_dec_150_clock_eco (not signed off): 30 passed; failed: record
   PASS  goals        10 of 10 items passed, 0 s        (clock_eco_150_record)

Sign-off's counts: 14 cells added, 6 removed, 10 resized, 7 moved (each a resized cell), 91 nets routed again.
Setup +0.206 ns (slow, func), +1.175 ns (slow, shift); hold +0.258 / +0.125 / +0.058 ns at slow / typical / fast
in func and shift; port register skew 0.092 ns; clock slew at the clock pins 82 ps at the typical corner; power
35.52 mW at 6.667 ns; IR drop 0.057%; DRC 0; mutants 27 of 30 and 15 of 20. The closure run of release 3.1 repeats
the whole run (release notes, section Release 3.1).



What failed on the way
----------------------

* Measurement. The first complete layout of this configuration read SRAM leads of 0.81 to 0.91 ns for key banks
  0 and 2 in the clock check, under the floor of 0.94 ns, while the stage believed 1.03 to 1.14 ns. In a session
  with both corners and both modes loaded, the timer put registers behind clock gates up to 0.3 ns later than a
  session of one corner. The stage now measures as the clock check does and uses its own arrivals only for the
  estimates.
* Wide rule. A non-default rule of 1.0 um width and spacing on Metal4 and Metal5 made the copies' nets to the
  error buffers slower after routing, 255.5 to 286.0 ps and 211.3 to 342.4 ps, and was dropped.
* The open pin, above.

The stage's other faults found on the way (placement distance, delay cells on the trunk, names, a retap loop) are
in the run record Clock ECO of release 3.1 at 115 MHz.

Not run
-------

* The release bars (``make g150-clock-eco-release``) were not run: the open pin leaves the configuration not signed off.
* ``make checks-g150-clock-eco`` ran four-state on the RTL, the synthesized and the final netlist (pass), scan
  shift through 8 chains (pass), scan capture (pass), fanout 15 loads at most (pass), TopMetal2 0 violations
  (pass), grid current worst wire 15.7% and worst via 1.5% (pass), views check 0 failed, power 35.50 mW, and the
  clock check, which failed in its four slow-corner sessions on the open pin alone. At the Makefile of that run the
  margins table and the LEF comparison ran after it by hand (``make g150-clock-eco-margins g150-clock-eco-lef``:
  the table above, and the LEF equal to release 1.2's but for the antenna data); the recipe now runs them after a
  failed check too.
