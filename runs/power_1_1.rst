Power reduction of release 1.1
==============================

Release 1.0 drew 46.2 mW at the typical corner over the workload run, against a goal of at most 40.0 mW. The
breakdown of that layout (run record Power breakdown of release 1.0) put 72% of it in clocking: 22.4 mW at the
clock pins of the flops and 11.0 mW in the clock trees. Most of it went to registers that were clocked on every
edge while they held their value. The changes below each name the line of that breakdown that they attack.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Breakdown line attacked
     - Reason
   * - Clock gates inferred by synthesis for every enable shared by four register bits or more
     - 2,421 ungated flops, 15.8 mW in clock pins and tree, their outputs changing in 0.8% of cycles
     - An enable that synthesis builds as a multiplexer clocks its flop on every edge
   * - Static locator store read by a one-hot token
     - u_eval.u_loc_store, 7.28 mW, flops toggling 0.35 times a cycle
     - The coefficient ring turned every cycle of the evaluation, 78% of the time
   * - SRAM capture registers clocked only after a read
     - Key banks and buffers, 2.53 mW, 352 ungated flops
     - The macro output changes only after a read
   * - Port and write data registers clocked with their beat or write
     - u_ct_in, u_key_loader, u_bank_arb, 2.95 mW together, all ungated
     - A key frame comes once per key, a ciphertext beat 12 times per frame
   * - Output stage read pipeline and output registers gated by their work
     - u_out, 2.47 mW, its existing gate open on every cycle
     - The stage works 226 cycles of every 14,415
   * - Key-equation rings R and G stopped in passes that neither write nor read them, pass constants, selects,
       beat tokens and captured values clocked only in their windows
     - u_keyeq, 15.16 mW, the largest line
     - Rings F and V are read or written in every pass and keep their clock
   * - Leaf clusters filled to the fanout limit, with a slew aim of 1.5 times the library's
     - Clock trees, 11.0 mW, 1,681 leaf buffers with 5.4 sinks each on average
     - Fewer and smaller buffers for the same sinks

Synthesis gating was tried first on the RTL of release 1.0 alone, in a layout of its own: it gave 40.02 mW in
sign-off's power check, 0.02 mW above the goal, with 317 inferred gates in front of 1,733 flops. The RTL changes
and the tree settings followed in one round, and the first layout with all of them gave 27.1 mW.

Before and after
----------------

Both columns come from ``make power`` at the typical corner over the same workload window of 638,926 ns. Release
1.0 is the final layout of its closure run, release 1.1 the layout of commit 8f5912e, which the closure run of
release 1.1 rebuilt (run record Closure run of release 1.1). Sign-off's power check gave 46.19 and 27.22 mW on
the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit (mW)
     - 1.0 total
     - 1.1 total
     - 1.1 clock tree
     - 1.1 flop clock pins
     - 1.1 flop data
     - 1.1 logic
   * - u_keyeq
     - 15.16
     - 12.20
     - 2.46
     - 5.68
     - 3.51
     - 0.55
   * - u_eval.u_loc_store
     - 7.28
     - 1.45
     - 0.28
     - 0.40
     - 0.67
     - 0.10
   * - u_eval Horner cells
     - 6.61
     - 5.69
     - 0.87
     - 1.42
     - 1.46
     - 1.93
   * - u_eval rest
     - 1.74
     - 0.78
     - 0.43
     - 0.25
     - 0.05
     - 0.04
   * - u_syn
     - 5.75
     - 3.80
     - 1.01
     - 1.25
     - 1.31
     - 0.23
   * - u_out
     - 2.47
     - 0.73
     - 0.41
     - 0.30
     - 0.01
     - 0
   * - u_ct_in, u_key_loader, u_bank_arb
     - 2.95
     - 0.72
     - 0.34
     - 0.34
     - 0.03
     - 0.01
   * - u_reg_if
     - 1.28
     - 0.98
     - 0.40
     - 0.58
     - 0
     - 0
   * - Key banks and buffers (with 0.10 mW of macros)
     - 2.53
     - 0.36
     - 0.12
     - 0.07
     - 0.05
     - 0.03
   * - u_bist, u_ctrl, others
     - 0.40
     - 0.48
     - 0.23
     - 0.22
     - 0.03
     - 0
   * - All
     - 46.18
     - 27.20
     - 6.56
     - 10.51
     - 7.13
     - 2.90

The share of flops behind a clock gate rose from 73% to 95%. The 478 flops still on a free clock draw 5.0 mW with
their share of the tree, 1.3 mW of it in the register interface's counters, whose enables differ bit by bit.

The clock trees, read from the same breakdown:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Tree buffers (buf_1 / 2 / 4 / 8 / 16)
     - 2,040 (152 / 854 / 702 / 287 / 45)
     - 1,864 (63 / 1,178 / 319 / 266 / 38)
   * - Power of the tree buffers
     - 10.97 mW
     - 6.06 mW
   * - Leaf buffers, sinks per leaf (mean, most)
     - 1,681, 5.4, 8
     - 1,523, 5.9, 8
   * - Clock gates, clock nets, their capacitance (wire)
     - 16, 2,058, 57.9 pF (22.3 pF)
     - 356, 2,222, 61.7 pF (25.5 pF)
   * - Worst clock slew at a register, typical corner (sign-off)
     - 68 ps
     - 83 ps, limit 150 ps
   * - Clock latency and skew, slow corner (sign-off)
     - 1.733 ns, 0.238 ns
     - 1.903 ns, 0.266 ns

Each of the 340 new gates starts a small tree of its own, so the clock nets carry more capacitance than before,
but a stopped gate stops its tree, and the buffers run only as much as their gates. The leaves are filled to 5.9
sinks on average rather than 8, since the gated groups are small (most inferred gates drive 4 to 8 flops).

What limits the figure now
--------------------------

The key-equation unit draws 45% of the block. Its rings F and V are read or written in every pass, and ring G in
all but one, so their 2,436 flops run whenever the unit runs, 52% of the time. The Horner cells compute on every
cycle of the evaluation. Downsizing was not tried: all logic and signal buffers together draw 2.9 mW, and nearly
every flop is already the smallest scan flop. Glitch power is left out here as in sign-off, since neither
simulation has cell delays.
