Clock ECO of release 3.1 at 150 MHz
===================================

The 150 MHz grade takes the clock transition limit of release 3.1 (specification, section Clock transition limit)
by a clock ECO on its routed layout of release 2.0, in the configuration ``mineola_dec_150_clock_eco`` (settings
``flow/clock_eco_150.tcl``, build folder ``build/g150_clock_eco``). The runs of this record:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it was
   * - clock_eco_150_trial
     - ``make g150-clock-eco-trial``: the first round's changes, legalized without routing, for the targets
   * - clock_eco_150
     - ``make g150-clock-eco-layout`` at commit d039976: the stage without repeaters. It left one pin over the
       limit, sram_clock_buffer_4/A at 162.7 ps, and was the configuration's layout in the closure run of release
       3.1 (section First layout, below).
   * - clock_eco_150_repeater
     - ``make g150-clock-eco-repeater NUM_CORES=4`` at commit 0bce801 (settings ``flow/clock_eco_150_repeater.tcl``):
       the stage with repeaters but without the lead given back by the registers, the fourth attempt on that pin
   * - clock_eco_150_closed
     - ``make g150-clock-eco-layout`` at commit 0bce801: the stage with repeaters and the lead given back, which
       closes the pin; the configuration's layout since, reproduced bit for bit by a development run of the same
       settings (5_clock_eco.def sha256 c94de798cc67...)
   * - clock_eco_150_closed_record
     - ``signoff run signoff/mineola_dec_150_clock_eco.toml -j 8 --record`` on that layout, with ``make
       checks-g150-clock-eco`` (views, own checks, margins, LEF)

Run clock_eco_150_closed brought the grade's tree from 35 pins over 150 ps to none, with 19 cells added, 6 removed
and 10 resized, no cell moved, in five routed rounds. One net stays over the 130 ps aim and under the limit. Every
timing margin that the changes touch stays positive; setup at the slow corner improves from +0.091 to +0.180 ns,
and hold at the fast corner keeps its +0.080 ns.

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
registers'. Two remedies are this configuration's alone (specification, section Clock transition limit):

* A clock wire of over 300 um with one load may take a repeater (buf_4, buf_8 or buf_16, smallest first) at 0.5,
  0.4 or 0.6 of the way from its driver to its load, tried after the driver's larger sizes.
* A repeater that would put a macro's lead under its floor may have the lead given back by the registers. The
  branches of the core_clk root net (the output of clkbuf_0_core_clk, the buf_16 behind the port) that clock no
  macro split off behind one buffer beside clkbuf_0_core_clk: the cell of buf_16 to buf_1 with the least delay that
  brings the lead over its floor, with its net under the aim and room within 10 um and three rows. Every register
  then clocks later by that buffer's delay; the clock tuning trims the leads that end over 1.10 ns and matches hclk.

Here the root net has six loads: clkbuf_1_0_0_core_clk and its copies, which feed the seven SRAM clock buffers,
and one copy, clock_eco_clone_2, below which all 8,933 core registers and no macro hang. The settings list no open
pin, so the stage fails on any pin over 150 ps.

Changes
-------

The table lists every repair of run clock_eco_150_closed
(``build/g150_clock_eco/flow/reports/5_clock_eco_changes.txt``), with the columns of the 115 MHz record. An
asterisk marks an estimate that missed the aim, taken as the lowest of all candidates. Rounds 1 to 3 are those of
run clock_eco_150; rounds 4 and 5 differ.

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
4      clock_eco_clone_0_net                    110.2     1      +0.109            +0.022            repeater buf_8 at 0.5 to sram_clock_buffer_2 (u_err_buf1), 1.8 um
4      clock_eco_clone_3_net                    112.5     1      +0.105            +0.019            repeater buf_8 at 0.5 to sram_clock_buffer_1 (u_err_buf0), 2.0 um
4      clknet_1_0_0_core_clk                    116.6     8940   -0.044 to +0.009  -0.017 to +0.006  copy buf_8 clone_5, 11.3 um
5      clock_eco_clone_4_net                    96.4      8940   -0.009 to +0.091  -0.009 to +0.016  repeater buf_8 at 0.5 to sram_clock_buffer_4 (u_key_bank1), 2.1 um; lead back buf_16 beside clkbuf_0_core_clk, 3.8 um
=====  =======================================  ========  =====  ================  ================  =============================================================

Clock tuning removed both hclk delay cells, hclk_delay9568 in round 1 (hclk registers 0.118 ns late) and
hclk_delay9566 in round 3 (0.077 ns late), and the four key bank tune buffers in rounds 1 and 3, whose leads the
repairs had brought to 0.917 to 0.936 ns on the estimates. In round 5, after the lead given back, it added
clock_eco_hclk_tune_011032 at the hclk root (hclk registers 0.103 ns early) and one tune buffer each for key banks
0, 2 and 3 (leads 1.168, 1.173 and 1.150 ns on the estimates).

Round 4's repeaters put the two error buffers' clock buffers, each about 1 mm from its copy of the level-1 driver
near (695, 480) um, behind a buf_8 half way (at (1420, 522) and (1423, 548) um). Their leads fell by about
0.14 ns to 0.832 and 0.853 ns, over their floor of 0.82 ns, where run clock_eco_150 had moved them to taps 929 and
881 um away in rounds 5 and 6. Key bank 1's clock buffer sram_clock_buffer_4 at (1260, 953) um, the only load of
clock_eco_clone_4_net (a buf_8 at (695, 476) um), read 164.6 ps after round 4. In round 5 its driver sized to
buf_16 found no room within 10 um (16.28 um away); a repeater buf_4 at 0.5 was estimated at 149.0 ps, over the
aim, and a buf_8 at 0.5 at 96.4 ps, but put key bank 1's lead at 0.918 ns on the estimates, under its floor of
0.96 ns. The lead given back was then tried with each size:

======  ===============  ===============  ================
Cell    Key bank 1 lead  Slew of its net  Taken
======  ===============  ===============  ================
buf_16  1.018 ns         77.5 ps          yes, least delay
buf_8   1.059 ns         110.5 ps
buf_4   1.184 ns         179.6 ps         over the aim
buf_2   1.342 ns         345.0 ps         over the aim
buf_1   1.647 ns         665.0 ps         over the aim
======  ===============  ===============  ================

The buf_16, at (19.7, 359.1) um beside clkbuf_0_core_clk, drives the 680 um to clock_eco_clone_2 and made the
registers about 0.1 ns later at the slow corner and 0.016 ns at the fast corner. The table gives each round on
the routed layout, as the clock check reads it (slow corner, no derates), with the SRAM leads in the order
u_ct_buf, u_err_buf0, u_err_buf1 and u_key_bank0 to u_key_bank3.

=====  ===========  ==============================================  =========  =========  =========================================
Round  Nets routed  Over the aim after routing, worst pin           Core mean  hclk less  SRAM leads (ns)
                                                                    (ns)       core (ns)
=====  ===========  ==============================================  =========  =========  =========================================
start               13 nets, 448.5 ps at clkbuf_leaf_60_core_clk/A  1.886      -0.027     1.092 1.089 1.090 1.078 1.010 1.087 1.012
1      32           2 nets, 264.8 ps at sram_clock_buffer_2/A       1.754      +0.007     0.983 1.000 1.002 0.963 1.046 0.979 1.047
2      4            3 nets, 211.8 ps at sram_clock_buffer_2/A       1.734      +0.027     1.023 1.026 1.027 1.009 1.047 1.019 1.049
3      9            4 nets, 262.1 ps at sram_clock_buffer_2/A       1.691      -0.024     0.934 0.996 0.940 1.041 1.049 1.046 1.035
4      9            3 nets, 164.6 ps at sram_clock_buffer_4/A       1.689      -0.022     0.978 0.832 0.853 1.083 1.005 1.089 1.051
5      12           1 net, 131.3 ps at clock_eco_clone_1/A          1.806      -0.044     1.095 0.950 0.971 1.086 1.049 1.098 1.056
6      0            no change, stage ends
=====  ===========  ==============================================  =========  =========  =========================================

After round 5 the stage listed one net over the aim, under the limit::

   clock eco: left over the aim, under the limit: clock_eco_clone_2_net 131.3 ps at clock_eco_clone_1/A

No candidate for it met the aim with room (a copy of its buf_16 was estimated at 115.8 ps and found room 12.0 um
away). The detailed router's first pass left 36, 1, 25, 16 and 5 violations in rounds 1 to 5, which it repaired;
antenna repair added one jumper in each of rounds 1 to 3, and the stage ended with ``0 design rule violations, 0
antenna violations``. Every new and resized cell landed
0.0 um from where its change had legalized it.

Counts against the goals
------------------------

===========================  ===========  =============  =============  ===========  =====================================
Run                          Cells added  Cells removed  Cells resized  Cells moved  Nets routed again
===========================  ===========  =============  =============  ===========  =====================================
clock_eco_150_trial          7            3              9              0            32
clock_eco_150_closed         19           6              10             0            32, 4, 9, 9 and 12 in rounds 1 to 5
clock_eco_150_closed_record  19           6              10             7            96 (sign-off's count from the DEF files)
goal                         21           9              18             9            128
===========================  ===========  =============  =============  ===========  =====================================

Margins
-------

Before is the start layout and after the ECO layout, each timed on its views' SPEF (sign-off's extraction) by
``make g150-clock-eco-margins`` (``build/g150_clock_eco/margins/table.txt``) in run clock_eco_150_closed_record.
Lists of seven follow the order u_ct_buf, u_err_buf0, u_err_buf1, u_key_bank0 to u_key_bank3. Insertion delays
are without derates. Shift mode gives the same leads, hold and skew as func.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - Setup, func, slow / fast (ns)
     - +0.091 / +1.599
     - +0.180 / +1.623
   * - Setup, shift, slow / fast (ns)
     - +1.175 / +4.355
     - +1.175 / +4.355
   * - Hold, func and shift, slow / fast (ns)
     - +0.297 / +0.080
     - +0.307 / +0.080
   * - Hold into the macros, fast (ns)
     - +0.214 +0.179 +0.207 +0.233 +0.178 +0.257 +0.170
     - +0.179 +0.121 +0.146 +0.191 +0.215 +0.227 +0.200
   * - Key bank read setup, slow (ns)
     - +0.337 +0.286 +0.336 +0.216
     - +0.298 +0.322 +0.317 +0.254
   * - SRAM clock leads, slow (ns, key bank floor 0.94)
     - 1.110 1.101 1.102 1.098 1.024 1.104 1.025
     - 1.092 0.958 0.965 1.073 1.065 1.095 1.072
   * - SRAM clock leads, fast (ns, floor 0.34)
     - 0.503 0.459 0.459 0.494 0.438 0.501 0.439
     - 0.477 0.400 0.396 0.461 0.475 0.477 0.473
   * - hclk less core_clk, register means, slow / fast (ns)
     - -0.054 / -0.047
     - -0.066 / -0.065
   * - Port registers' offset from the core_clk mean, slow / fast (ns, bound 0.5)
     - 0.076 / 0.028
     - 0.076 / 0.026
   * - Port register margin, core_clk, slow / fast (ns)
     - +0.424 / +0.472
     - +0.424 / +0.474
   * - core_clk insertion delay min / mean / max, slow (ns)
     - 1.801 / 1.914 / 2.355
     - 1.718 / 1.829 / 1.945
   * - core_clk insertion delay min / mean / max, fast (ns)
     - 0.795 / 0.842 / 1.001
     - 0.770 / 0.818 / 0.865
   * - core_clk register skew, slow / fast (ns)
     - 0.555 / 0.205
     - 0.227 / 0.094

The worst setup path at the slow corner is still the crossing from scan_in[7] into
``u_reg_if.u_sync_status.meta[0]`` (hclk, +0.180 ns, +0.089 ns better), and the worst hold at the fast corner
still the scan input of ``u_keyeq.g_ring[10][11]`` from scan_in[6] (+0.080 ns, unchanged). Hold into the macros at
the fast corner is +0.121 ns at least (u_err_buf0), against +0.058 ns after run clock_eco_150: the registers now
clock later than there, so data into the macros arrives later against their clocks. The error buffers' leads fell
by 0.14 ns at the slow corner and 0.06 ns at the fast one, through their repeaters, and keep 0.056 ns over their
fast floor. Key bank 1's and 3's leads grew by 0.04 to 0.05 ns, and the key bank reads keep +0.254 ns at least.

Clock check
-----------

The clock check (``make g150-clock-eco-check-clock``, ``build/g150_clock_eco/checks/clock``) passes all eight
sessions (slow and fast, func and shift, on the flow's extraction and on the views' SPEF), lead floors included.
Shift mode gives the same figures as func. From the logs, flow's extraction first::

   clock (slow, func): tree slew PASS, 13172 pins of 2072 clock nets within 150.0 ps, worst 131.3 ps at clock_eco_clone_1/A
   clock (fast, func): tree slew PASS, 13172 pins of 2072 clock nets within 150.0 ps, worst 107.9 ps at clock_eco_clone_1/A
   clock (slow, func): tree slew PASS, 13172 pins of 2072 clock nets within 150.0 ps, worst 139.1 ps at clock_eco_repeater_011021/A
   clock (fast, func): tree slew PASS, 13172 pins of 2072 clock nets within 150.0 ps, worst 95.5 ps at clock_eco_repeater_011021/A
   clock (slow, func): core_clk insertion delay min 1.701 ns, mean 1.806 ns, max 1.919 ns, skew 0.218 ns at 8933 register clock pins
   core_clk (slow): macro clock pin u_key_bank1.u_macro/A_CLK at 0.757 ns, 1.049 ns ahead of the register mean 1.806 ns
   core_clk (fast): macro clock pin u_err_buf0.u_macro/A_CLK at 0.454 ns, 0.410 ns ahead of the register mean 0.864 ns

On the views' SPEF the worst pin is the input of the repeater that feeds u_err_buf1's clock buffer (139.1 ps), on
a net that read under the aim on the flow's extraction; it stays 10.9 ps under the limit. The LEF of the views,
less its antenna lines, equals that of release 1.2 (``make g150-clock-eco-lef``).

Sign-off
--------

Run clock_eco_150_closed_record (``signoff run signoff/mineola_dec_150_clock_eco.toml -j 8 --record``, 42 min)
passed every check and wrote the configuration's 20 main figures (commit 6ca5075). From its log::

   PASS  frozen       5 of 5 items passed, 315 s
   PASS  electrical   19 of 19 items passed, 169 s
   PASS  slack        42 of 42 items passed, 188 s
   PASS  drc          3 of 3 items passed, 2512 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mineola_dec_150_clock_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's counts: 19 cells added, 6 removed, 10 resized, 7 moved (each a resized cell), 96 nets routed again,
within the targets of 21, 9, 18, 9 and 128. Setup +0.180 ns (slow, func), +1.175 ns (slow, shift); hold +0.307 /
+0.167 / +0.080 ns at slow / typical / fast in func and shift; port register skew 0.076 ns; clock slew at the
clock pins 82 ps at the typical corner; power 35.64 mW at 6.667 ns (clock tree 8.72 mW); IR drop 0.063%
(0.76 mV); DRC 0; mutants 27 of 30 and 15 of 20; coverage 99.7% and 99.4%. The grid current check on this run's
currents passed, worst wire 21.9% of its limit (VDD Metal1 at (718.1, 487.6) um, beside the copies of the
level-1 driver) and worst via 1.7%; in ``make checks-g150-clock-eco`` of the same run it had first failed on the
currents of the first layout's sign-off run, 12 segments that no longer matched the layout. The closure run of
release 3.1 repeats the whole run (release notes, section Release 3.1).

First layout
------------

Run clock_eco_150 (commit d039976) ran the same stage without repeaters, and was the configuration's layout in
the closure run of release 3.1, where it passed sign-off (SIGNOFF PASS, 31 passed, also with ``--release``), while
the project's clock check failed on one pin: sram_clock_buffer_4/A at 162.7 ps on the flow's extraction and 158.1
ps on sign-off's, at the slow corner. Its repairs, with the columns above:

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

Three attempts on that pin failed in run clock_eco_150, and a fourth in run clock_eco_150_repeater:

#. Sizing clock_eco_clone_4 up to a buf_16 (estimated 116.0 to 117.4 ps) found no room within 10 um and three
   rows (16.28 um away).
#. The only other tap with room under the fanout limit, clock_eco_clone_2_net, gave an estimated 169.0, 183.3 and
   196.9 ps in rounds 5 to 7.
#. A later tap nearer the macro would cut key bank 1's lead, 1.013 ns at the end, under its floor of 0.96 ns.
#. A repeater alone (run clock_eco_150_repeater): at 0.5, 0.4 and 0.6 of the way, buf_8 and buf_16 were estimated
   at 94.6 to 121.8 ps, but each put key bank 1's lead at 0.916 to 0.940 ns on the estimates, under its floor;
   buf_4 met the aim only at 0.6 (127.2 ps), with the lead at 0.830 ns. The stage ended after round 5 with the pin at
   164.6 ps, listed as open in that run's settings. Its round 4 was that of run clock_eco_150_closed.

A wide routing rule was no remedy either, since it made such long nets slower (below). The fifth attempt, the
repeater with the lead given back by the registers, closed the pin.

Counts of run clock_eco_150: 14 cells added, 6 removed, 10 resized, 7 moved (each a resized cell), 91 nets routed
again by sign-off's count; setup +0.206 ns, hold +0.258 / +0.125 / +0.058 ns (slow / typical / fast); key bank
leads 0.976 to 1.070 ns at the slow corner, u_err_buf0's fast lead 0.346 ns; 35.52 mW.

What failed on the way
----------------------

* Measurement. The first complete layout of this configuration read SRAM leads of 0.81 to 0.91 ns for key banks
  0 and 2 in the clock check, under the floor of 0.94 ns, while the stage believed 1.03 to 1.14 ns. In a session
  with both corners and both modes loaded, the timer put registers behind clock gates up to 0.3 ns later than a
  session of one corner. The stage now measures as the clock check does and uses its own arrivals only for the
  estimates.
* Wide rule. A non-default rule of 1.0 um width and spacing on Metal4 and Metal5 made the copies' nets to the
  error buffers slower after routing, 255.5 to 286.0 ps and 211.3 to 342.4 ps, and was dropped.
* The open pin of run clock_eco_150 and the repeater alone (section First layout).

The stage's other faults found on the way (placement distance, delay cells on the trunk, names, a retap loop) are
in the run record Clock ECO of release 3.1 at 115 MHz.

Not run
-------

* The release bars of this layout were run in the closure run (release notes, section Release 3.1), not in run
  clock_eco_150_closed_record.
* ``make checks-g150-clock-eco`` of run clock_eco_150_closed_record ran four-state on the RTL, the synthesized and
  the final netlist (pass), scan shift through 8 chains (pass), scan capture (pass), fanout (pass), TopMetal2
  (pass), the views check (0 failed), power 35.62 mW, the clock check (all eight sessions pass), the margins and
  the LEF comparison (equal but for antenna data). The grid current check failed there on the first layout's
  currents, as above, and passed when run on this layout's.
