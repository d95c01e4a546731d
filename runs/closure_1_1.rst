Closure run of release 1.1
==========================

Run: ``make signoff NUM_CORES=8`` in a fresh clone of commit 8f5912e, with ``build/`` linked to an empty folder,
32 minutes 58 seconds. It synthesized the RTL of the release 1.1 freeze (830893a), ran every layout stage to
GDS, wrote the views, ran the whole sign-off and then ``make checks``. ``signoff run --release`` followed on the
same build with its own output folder (section Release run below).

Sign-off read the locked limits with the power goal of at most 40.0 mW. The synthesized netlist and the routed
DEF came out bit for bit equal to those of the layout from which ``runs/signoff.csv`` was taken (the same
SHA-256 hashes), so the record check compared like with like.

::

    PASS  size         2 of 2 items passed, 7 s
    PASS  slack        42 of 42 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  gatesim      18 of 18 items passed, 366 s
    PASS  power        4 of 4 items passed, 386 s
    PASS  lvs          12 of 12 items passed, 573 s
    PASS  mutants      2 of 2 items passed, 651 s
    PASS  drc          3 of 3 items passed, 1739 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mineola_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check caught 26 of 30 mutants over all modules (bar 26) and 15 of 20 in control logic (bar 14). The
survivors are worked through in the verification notes (mineola-dec verification, section Surviving mutants).
The own checks all passed::

    final: XPROP PASS: 16 control output bits known in 573 samples over 400 core cycles
    scan shift: 8 chains of 1121 to 1128 flops, 9017 in all, at 25 MHz: pass
    fanout: 732 registers in 29 patterns, worst 15 loads (u_keyeq.token_high[9]$_DFF_P_), limit 16: pass
    tm2: layer 134 (0,2,22 metal) in mineola_dec: 0 shapes, 0 wide parts, 0 TM2.bR violations ...: pass
    current: 526018 segments of VDD VSS, worst wire 15.6% of its limit ..., worst via 1.2% ...: pass
    check_views: 0 failed

.. figure:: ../doc/layout.png
   :width: 100%

   The final layout of this run, placed cells by unit (``make picture``).

Worst paths
-----------

The five worst paths of each mode and corner, from the setup and hold reports that sign-off writes (slack in
ns). The slow-corner setup paths are the key banks' read data into their capture registers, which gained
0.25 ns over release 1.0 now that each capture register stands at its pin. At the typical and fast corners the
port budgets bind, and in the shift mode the bound on core_rst_n, which test_mode passes around its
synchronizer and which now also reaches the enables of the clock gates. Hold is the same in both modes, on the
macros' data inputs.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 30 34 12

   * - Mode
     - Corner
     - Check
     - Start
     - End
     - Slack
   * - func
     - slow
     - setup
     - u_key_bank1.u_macro, u_key_bank1.u_macro, u_key_bank1.u_macro, u_key_bank1.u_macro, u_key_bank1.u_macro
     - u_key_bank1.dout_q[58], u_key_bank1.dout_q[39], u_key_bank1.dout_q[44], u_key_bank1.dout_q[43],
       u_key_bank1.dout_q[21]
     - +2.008, +2.008, +2.009, +2.009, +2.010
   * - func
     - slow
     - hold
     - u_ct_in.buf_din[27], u_ct_in.buf_din[15], u_bank_arb.bank_din[38], u_ct_in.buf_din[16],
       u_bank_arb.bank_din[5]
     - u_ct_buf.u_macro, u_ct_buf.u_macro, u_key_bank0.u_macro, u_ct_buf.u_macro, u_key_bank0.u_macro
     - +0.198, +0.209, +0.211, +0.214, +0.218
   * - func
     - typ
     - setup
     - scan_in[7], err_tready, err_tready, key_tvalid, ct_tvalid
     - u_reg_if.u_sync_status.meta[0], u_ctrl.sent_reject, u_out.u_out_gate.u_cell,
       u_key_loader.u_port_gate.u_cell, u_ct_in.u_port_gate.u_cell
     - +3.106, +3.310, +3.416, +3.475, +3.478
   * - func
     - typ
     - hold
     - u_ct_in.buf_din[27], u_ct_in.buf_din[15], u_ct_in.buf_din[16], u_ct_in.buf_din[25], u_bank_arb.bank_din[38]
     - u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_key_bank0.u_macro
     - +0.114, +0.118, +0.122, +0.128, +0.130
   * - func
     - fast
     - setup
     - scan_in[7], err_tready, err_tready, err_tready, err_tready
     - u_reg_if.u_sync_status.meta[0], u_ctrl.sent_reject, u_out.u_out_gate.u_cell, u_out.credit[1], u_ctrl.sent
     - +3.679, +3.765, +3.830, +3.862, +3.878
   * - func
     - fast
     - hold
     - u_ct_in.buf_din[27], u_ct_in.buf_din[15], u_ct_in.buf_din[16], u_ct_in.buf_din[25], u_ct_in.buf_din[11]
     - u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro
     - +0.060, +0.062, +0.064, +0.067, +0.070
   * - shift
     - slow
     - setup
     - core_rst_n, core_rst_n, core_rst_n, core_rst_n, core_rst_n
     - u_bist.u_gate.u_cell, u_eval.g_cell[5].u_cell.a2[11], u_eval.g_cell[5].u_cell.a2[10],
       u_eval.g_cell[5].u_cell.a2[9], u_eval.g_cell[5].u_cell.a2[5]
     - +2.821, +3.168, +3.168, +3.168, +3.169
   * - shift
     - slow
     - hold
     - u_ct_in.buf_din[27], u_ct_in.buf_din[15], u_bank_arb.bank_din[38], u_ct_in.buf_din[16],
       u_bank_arb.bank_din[5]
     - u_ct_buf.u_macro, u_ct_buf.u_macro, u_key_bank0.u_macro, u_ct_buf.u_macro, u_key_bank0.u_macro
     - +0.198, +0.209, +0.211, +0.214, +0.218
   * - shift
     - typ
     - setup
     - core_rst_n, core_rst_n, core_rst_n, core_rst_n, core_rst_n
     - u_bist.u_gate.u_cell, u_eval.g_cell[5].u_cell.a2[11], u_eval.g_cell[5].u_cell.a2[10],
       u_eval.g_cell[5].u_cell.a2[5], u_eval.g_cell[5].u_cell.a2[9]
     - +5.130, +5.285, +5.285, +5.285, +5.285
   * - shift
     - typ
     - hold
     - u_ct_in.buf_din[27], u_ct_in.buf_din[15], u_ct_in.buf_din[16], u_ct_in.buf_din[25], u_bank_arb.bank_din[38]
     - u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_key_bank0.u_macro
     - +0.114, +0.118, +0.122, +0.128, +0.130
   * - shift
     - fast
     - setup
     - core_rst_n, core_rst_n, core_rst_n, core_rst_n, core_rst_n
     - u_bist.u_gate.u_cell, u_eval.g_cell[0].u_cell.acc[0], u_eval.g_cell[0].u_cell.acc[11],
       u_eval.g_cell[0].u_cell.acc[4], u_eval.g_cell[0].u_cell.bracket[4]
     - +6.365, +6.468, +6.468, +6.468, +6.469
   * - shift
     - fast
     - hold
     - u_ct_in.buf_din[27], u_ct_in.buf_din[15], u_ct_in.buf_din[16], u_ct_in.buf_din[25], u_ct_in.buf_din[11]
     - u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro
     - +0.060, +0.062, +0.065, +0.067, +0.070

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (closure run, 0259ff6)
     - Release 1.1 (this run, 8f5912e)
   * - Verdict of ``make signoff``
     - SIGNOFF OPEN, 29 passed, mutants open
     - SIGNOFF PASS, 30 passed
   * - Power, typical corner, workload run
     - 46.2 mW
     - 27.2 mW (goal at most 40.0)
   * - Setup, func, slow / typical / fast (ns)
     - +1.754 / +3.098 / +3.651
     - +2.008 / +3.106 / +3.679
   * - Setup, shift, slow / typical / fast (ns)
     - +4.978 / +6.367 / +7.155
     - +2.821 / +5.130 / +6.365
   * - Hold, func and shift, slow / typical / fast (ns)
     - +0.206 / +0.118 / +0.059
     - +0.198 / +0.114 / +0.060
   * - Clock latency, skew, slew at a register
     - 1.733 ns, 0.238 ns, 68 ps
     - 1.903 ns, 0.266 ns, 83 ps
   * - Mutants, all / control
     - 25 of 30 / 17 of 20
     - 26 of 30 / 15 of 20
   * - Coverage, lines / branches
     - 99.7% / 99.6%
     - 99.7% / 99.6%
   * - Cells after synthesis, die area
     - 32,050, 2,732,980 um2
     - 28,039, 2,733,010 um2 (the same outline)
   * - Static IR drop
     - 0.05% (0.63 mV)
     - 0.05% (0.60 mV)
   * - Latency, rate
     - 28,229 cycles, 7,974 per second
     - 28,229 cycles, 7,974 per second
   * - Views check, worst model difference
     - 34.1 ps pessimistic (router extraction)
     - 10.5 ps pessimistic (OpenRCX extraction)

Release run
-----------

``signoff run signoff/mineola_dec.toml --release --out build/signoff-release`` on the same build took 9 minutes
7 seconds and signed the block off::

    PASS  mutants      2 of 2 items passed, 340 s
    PASS  drc          3 of 3 items passed, 540 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mineola_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules on a block of this size, which the closure run ran and
passed.

What was not run: the KLayout density rules, which the chip runs on its merged layout, and no typical-corner
timing model was written.
