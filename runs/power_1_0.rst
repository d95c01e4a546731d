Power breakdown of release 1.0
==============================

Run: ``make power NUM_CORES=4`` on the final layout of the closure run (commit 0259ff6, the layout of release
1.0, bit for bit that of 3ebd89f). The synthesis and flow folders of that run were copied into ``build/``, so no
stage ran again. The target took 2 minutes 41 seconds on four threads: 1 minute 29 seconds of simulation,
1 minute 9 seconds in the timer and a few seconds for the rest.

The simulator ran the routed netlist with the kit's cell and SRAM models and no timing, driven by the top-level
testbench's workload run (``+test=workload``, core clock 8.7 ns). The bench passed with a latency of 28,229
cycles for every frame. The activity of each net covers the whole run, 638,926 ns or 73,440 core clock cycles,
which is also sign-off's window. Each net's record was copied onto the 146,147 pins that the net connects.
OpenROAD then read the typical Liberty of the cells and SRAMs (1.2 V, 25 C), the routed DEF, parasitics that
OpenRCX extracted with the kit's rules, the functional constraints with propagated clocks, and the activity.
Every pin had its activity from the run. The timer fails when a pin has none, and was seen to fail on the
simulator's own file, which names no pin inside a cell (320 of 146,467 pins annotated).

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (mW)
     - Sign-off, release run
     - ``make power``
     - Difference
   * - Total
     - 46.189
     - 46.174
     - -0.03%
   * - Internal / switching / leakage
     - 36.960 / 9.217 / 0.012
     - 36.947 / 9.215 / 0.012
     - -0.04% / -0.02% / 0
   * - Clock / sequential / combinational / macro
     - 11.031 / 31.692 / 3.362 / 0.104
     - 11.031 / 31.680 / 3.362 / 0.102
     - 0 / -0.04% / 0 / -0.002 mW
   * - Window (ns)
     - 638,926
     - 638,926
     - 0

The whole difference of 0.015 mW lies in the output registers of the SRAM wrappers, 0.010 mW in the
ciphertext buffer and 0.005 mW in the key banks and error buffers. The run here has four states and starts from
unknown values. An SRAM output stays unknown until the first read of a written word (16 us for the ciphertext
buffer), and a change from an unknown value is not counted as a toggle, while sign-off's two-state run sees
values there. Every other cell is within 0.1 uW of sign-off's instance table. Neither run has cell delays, so
glitch power is left out of both.

Where the power goes
--------------------

Clocking takes 72% of the block. The clock pins of the 9,000 flops draw 22.4 mW of internal power and the
clock trees 11.0 mW, against 9.3 mW for the flops' data, 3.4 mW for all other logic and buffers and 0.1 mW
for the seven SRAMs. Cells that the flow added (buffers, the clock trees) are shared out among the units by
the named cells that they drive.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 9 9 9 9 8 8 10

   * - Unit
     - Clock tree
     - Flop clock pins
     - Flop data
     - Logic
     - Macros
     - Total
     - Flops
     - Gated
     - uW per flop
   * - u_keyeq
     - 3.43
     - 7.44
     - 3.73
     - 0.55
     - 0
     - 15.16
     - 4,209
     - 91%
     - 3.47
   * - u_eval.u_loc_store
     - 1.36
     - 2.83
     - 2.60
     - 0.49
     - 0
     - 7.28
     - 920
     - 97%
     - 7.38
   * - u_eval Horner cells
     - 1.14
     - 2.03
     - 1.46
     - 1.97
     - 0
     - 6.61
     - 664
     - 99%
     - 6.98
   * - u_eval rest
     - 0.59
     - 1.06
     - 0.05
     - 0.04
     - 0
     - 1.74
     - 267
     - 0%
     - 6.37
   * - u_syn
     - 1.42
     - 2.80
     - 1.29
     - 0.24
     - 0
     - 5.75
     - 1,348
     - 72%
     - 4.09
   * - u_out
     - 0.74
     - 1.71
     - 0.01
     - 0.01
     - 0
     - 2.47
     - 363
     - 18%
     - 6.78
   * - u_ct_in
     - 0.33
     - 0.74
     - 0
     - 0
     - 0
     - 1.07
     - 178
     - 0%
     - 6.04
   * - u_key_loader
     - 0.29
     - 0.76
     - 0.01
     - 0
     - 0
     - 1.07
     - 156
     - 0%
     - 6.86
   * - u_bank_arb
     - 0.24
     - 0.53
     - 0.02
     - 0.02
     - 0
     - 0.81
     - 118
     - 0%
     - 6.73
   * - u_reg_if
     - 0.43
     - 0.83
     - 0.01
     - 0
     - 0
     - 1.28
     - 217
     - 0%
     - 5.89
   * - Key banks, ciphertext and error buffers
     - 0.92
     - 1.43
     - 0.05
     - 0.03
     - 0.10
     - 2.53
     - 352
     - 0%
     - 6.83
   * - u_bist
     - 0.03
     - 0.04
     - 0.01
     - 0
     - 0
     - 0.09
     - 166
     - 95%
     - 0.50
   * - u_ctrl and others
     - 0.11
     - 0.18
     - 0.02
     - 0
     - 0
     - 0.31
     - 42
     - 0%
     - 7.25
   * - All
     - 11.03
     - 22.41
     - 9.27
     - 3.36
     - 0.10
     - 46.18
     - 9,000
     - 73%
     - 4.75

Figures are in mW. The flop clock pins are the flops' internal power with every pin but the clock held still at
its duty. Gated is the share of a unit's flops behind a clock gate, and uW per flop counts the unit's flops and
its share of the clock tree.

A flop clocked on every edge draws 4.35 uW at its clock pin alone, and 6.6 uW with its share of the core_clk
tree. The 2,421 flops without a clock gate (2,336 on core_clk and 85 on hclk) take 15.8 mW this way, a third of
the block, while their outputs change in 0.8% of the cycles on average.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Flops without a clock gate
     - Flops
     - Output toggles per cycle
     - Clock pins and tree (mW)
     - Gates in the unit
   * - u_keyeq
     - 373
     - 0.011
     - 2.51
     - ring, two loader buffers
   * - u_syn
     - 372
     - 0.004
     - 2.40
     - accumulators, cells
   * - Key bank and buffer output registers
     - 352
     - 0.008
     - 2.23
     - none
   * - u_out
     - 297
     - 0.002
     - 2.06
     - output stage
   * - u_eval rest
     - 267
     - 0.019
     - 1.67
     - none outside the cells and the store
   * - u_reg_if (133 on core_clk)
     - 217
     - 0.000
     - 1.28
     - none
   * - u_ct_in
     - 178
     - 0.000
     - 1.15
     - none
   * - u_key_loader
     - 156
     - 0.008
     - 1.12
     - none
   * - u_bank_arb
     - 118
     - 0.014
     - 0.80
     - none

Clock trees
-----------

The trees hold 2,040 buffers and 16 clock gates on 2,058 clock nets with 57.9 pF (22.3 pF of wire and 35.6 pF of
pins, 38.3 pF of it on the leaf nets). The 1,681 leaf buffers drive 5.4 sinks on average (median 6, at most 8)
and take 6.80 mW. The 359 buffers above them take 4.17 mW, 4.01 mW of it in 276 sg13g2_buf_8 and 44
sg13g2_buf_16.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 22 8 9 9 8

   * - Tree
     - Flops
     - Buffers
     - Buffers by level
     - Sinks per leaf
     - Active
     - Tree (mW)
     - Clock pins (mW)
   * - core_clk, ungated
     - 2,336
     - 603
     - 1/1/1/2/15/12/15/29/195/332
     - 4.9
     - 100%
     - 5.34
     - 10.17
   * - hclk
     - 85
     - 32
     - one at each of levels 1 to 13, twelve of them delay buffers, then 6/13
     - 6.5
     - 100% of hclk
     - 0.14
     - 0.18
   * - u_keyeq ring gate
     - 3,452
     - 633
     - 1/2/14/79/537 below level 4
     - 6.4
     - 40%
     - 2.54
     - 5.78
   * - u_eval.u_loc_store gate
     - 888
     - 211
     - 1/4/28/178 below level 5
     - 5.0
     - 78%
     - 1.26
     - 2.70
   * - Horner cell gates (8)
     - 656
     - 219
     - 1/4/25 or less below level 7 or 8
     - 3.6
     - 78%
     - 1.01
     - 2.00
   * - u_syn accumulator gate
     - 768
     - 123
     - 1/3/15/104 below level 6
     - 7.4
     - 33%
     - 0.45
     - 0.96
   * - u_syn cell gate
     - 208
     - 56
     - 1/7/48 below level 6
     - 4.3
     - 34%
     - 0.14
     - 0.29
   * - u_out gate
     - 66
     - 21
     - 1/3/17 below level 7
     - 3.9
     - 100%
     - 0.14
     - 0.32
   * - u_keyeq loader gates (2), u_bist gate
     - 541
     - 142
     - 1/6/38, 1/6/39, 1/7/43
     - 4.5
     - 0%
     - 0
     - 0

Active is the share of core_clk edges that pass the gate. Levels count from the clock port, so the ring gate of
u_keyeq sits below three buffers of the core_clk tree.

Levers
------

The figures point to four levers. The first alone holds more than the 6.2 mW that release 1.1 must save.

* Clock gating of the groups that are idle outside their phase. The ungated flops above change their outputs in
  under 2% of the cycles and cost 15.8 mW in clock pins and tree. u_ct_in, u_reg_if, u_key_loader, u_out, u_syn's
  ungated flops and the SRAM output registers change in under 1% and hold 10.2 mW of it. The gate of u_out is
  open on every cycle, so it saves nothing as it stands.
* The locator store. Its ring rotates on every cycle that its gate is open (78% of the run), so its flops toggle
  0.35 times a cycle. It costs 7.28 mW, 15.8% of the block, of which 2.60 mW is the data moving round the ring
  and 4.19 mW its clock pins and tree.
* The clock tree. It costs 11.0 mW. Leaves of 5 to 6 sinks give 1,681 leaf buffers, and most of the 4.2 mW above
  the leaves goes to 276 sg13g2_buf_8 and 44 sg13g2_buf_16. Larger leaf groups and smaller upper buffers, with
  the ungated part shrunk by the gating above, shorten the tree where it toggles most.
* Downsizing. All logic and signal buffers draw only 3.4 mW (0.59 mW of it in the flow's own buffers), and
  8,985 of the 8,999 scan flops are already the smallest, sg13g2_sdfrbpq_1. Sizing pays only in the clock
  buffers.

What was not checked: glitch power, which needs a run with cell delays, and the slow and fast corners, since
power is judged at the typical corner only. The SRAM power rests on the kit's typical Liberty, which is an
estimate.
