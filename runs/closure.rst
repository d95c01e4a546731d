Closure run
===========

Run: ``make signoff NUM_CORES=8`` in a fresh clone of commit 0259ff6, with ``build/`` linked to an empty
folder and an empty home folder, 31 minutes 52 seconds. It synthesized the RTL of the freeze (e70b3ed), ran every
layout stage to GDS, wrote the views, ran the whole sign-off and then ``make checks``. ``signoff run --release``
followed on the same build with its own output folder (section Release run below).

Sign-off read the locked limits as they now stand, with 32,000 planned cells and the die area goal of
2,740,000 um2. The synthesized netlist and the routed DEF came out bit for bit equal to those of the second whole
sign-off run (the same SHA-256 hashes), so every figure of the layout is unchanged.

::

    PASS  size         2 of 2 items passed, 8 s
    PASS  slack        42 of 42 items passed, 124 s
    PASS  gatesim      18 of 18 items passed, 356 s
    PASS  lvs          12 of 12 items passed, 582 s
    OPEN  mutants      1 of 2 items passed, 620 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1692 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN mineola_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The only open check is the mutant check, with the same five survivors as before. Two of them (25 and 26) are
cases that the command's set-aside rule names, but its analysis of each ended undecided, as in every earlier run.
The own checks stand in for them and passed (``make unit-bist`` and ``make scan-shift-bad``, see Own checks).
The other three change no output under inputs that the interface allows. The row in ``tb/pending`` gives the
argument for each.

The own checks all passed::

    final: XPROP PASS: 16 control output bits known in 573 samples over 400 core cycles
    scan shift: 8 chains of 1124 to 1125 flops, 8999 in all, at 25 MHz: pass
    fanout: 658 registers in 25 patterns, worst 15 loads (u_keyeq.token_low[9]$_DFF_P_), limit 16: pass
    tm2: layer 134 (0,2,22 metal) in mineola_dec: 0 shapes, 0 wide parts, 0 TM2.bR violations ...: pass
    current: 547897 segments of VDD VSS, worst wire 15.0% of its limit ..., worst via 1.2% ...: pass
    check_views: 0 failed

Worst paths
-----------

The five worst paths of each mode at the slow and fast corners, from the setup and hold reports that sign-off
writes (slack in ns). In the shift mode the worst setup paths are the bound on core_rst_n, which test_mode
passes around its synchronizer. Hold is the same in both modes, on the macros' data inputs (Design review,
finding R10).

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 30 34 8

   * - Mode
     - Corner
     - Check
     - Start
     - End
     - Slack
   * - func
     - slow
     - setup
     - u_key_bank3.u_macro, u_key_bank3.u_macro, u_key_bank2.u_macro, u_key_bank3.u_macro, u_key_bank2.u_macro
     - u_key_bank3.dout_q[55], [51], u_key_bank2.dout_q[27], u_key_bank3.dout_q[54], u_key_bank2.dout_q[18]
     - +1.754, +1.768, +1.770, +1.771, +1.773
   * - func
     - fast
     - setup
     - scan_in[7], key_tvalid, err_tready, ct_tdata[16], ct_tdata[1]
     - u_reg_if.u_sync_status.meta[0], u_ctrl.key_tready, u_out.u_out_gate.u_cell, u_ct_in.in_data[16],
       u_ct_in.in_data[1]
     - +3.651, +3.821, +3.898, +3.927, +3.929
   * - func
     - slow
     - hold
     - u_bist.din[32], u_ct_in.buf_din[21], u_ct_in.buf_din[30], u_bist.din[25], u_bist.din[30]
     - u_key_bank2.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_key_bank0.u_macro, u_key_bank0.u_macro
     - +0.205, +0.209, +0.213, +0.238, +0.247
   * - func
     - fast
     - hold
     - u_bist.din[32], u_ct_in.buf_din[30], u_ct_in.buf_din[21], scan_in[6], u_ct_in.buf_din[16]
     - u_key_bank2.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_keyeq.g_ring[16][14], u_ct_buf.u_macro
     - +0.059, +0.063, +0.068, +0.076, +0.082
   * - shift
     - slow
     - setup
     - core_rst_n (all five)
     - u_ct_in.buf_men, u_ct_in.buf_addr[4], u_ctrl.syn_half, u_ctrl.syn_malformed, u_ct_in.rd_mask[3]
     - +4.978, +4.979, +4.980, +4.981, +4.981
   * - shift
     - fast
     - setup
     - core_rst_n (all five)
     - u_ctrl.gap[4], u_ctrl.gap[3], u_ctrl.gap[5], u_ctrl.gap[0], u_ctrl.gap[8]
     - +7.155, +7.156, +7.156, +7.156, +7.156
   * - shift
     - slow
     - hold
     - u_bist.din[32], u_ct_in.buf_din[21], u_ct_in.buf_din[30], u_bist.din[25], u_bist.din[30]
     - u_key_bank2.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_key_bank0.u_macro, u_key_bank0.u_macro
     - +0.205, +0.209, +0.213, +0.238, +0.247
   * - shift
     - fast
     - hold
     - u_bist.din[32], u_ct_in.buf_din[30], u_ct_in.buf_din[21], scan_in[6], u_ct_in.buf_din[16]
     - u_key_bank2.u_macro, u_ct_buf.u_macro, u_ct_buf.u_macro, u_keyeq.g_ring[16][14], u_ct_buf.u_macro
     - +0.059, +0.063, +0.068, +0.076, +0.082

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second whole sign-off run (3ebd89f)
     - Closure run (0259ff6)
   * - Verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 29 passed (record included)
   * - Size limit
     - 64,000 planned cells
     - 32,000 planned cells, 32,050 synthesized
   * - Die area goal
     - none
     - 2,732,980 um2 of at most 2,740,000
   * - Setup, func, slow / typical / fast (ns)
     - +1.754 / +3.098 / +3.651
     - +1.754 / +3.098 / +3.651
   * - Hold, func and shift, slow / typical / fast (ns)
     - +0.206 / +0.118 / +0.059
     - +0.206 / +0.118 / +0.059
   * - Mutants, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 99.7% / 99.6%
     - 99.7% / 99.6%
   * - Power, IR drop, clock skew
     - 46.2 mW, 0.05%, 0.238 ns
     - 46.2 mW, 0.05%, 0.238 ns
   * - Views check
     - no check
     - 0 failed, models within 1.1 ps optimistic and 34.1 ps pessimistic
   * - Unit benches in CI
     - not run
     - every bench from zeros and from random starts, 3 minutes

Release run
-----------

``signoff run signoff/mineola_dec.toml --release --out build/signoff-release`` on the same build took 8 minutes
43 seconds. A release allows no open item, so the mutant miss fails it::

    FAIL  mutants      1 of 2 items passed, 517 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 487 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL mineola_dec (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the closure run. The release run leaves out the kit's extra DRC rules on a block
of this size, which the closure run ran and passed.

What was not run: the KLayout density rules, which the chip runs on its merged layout, and no typical-corner
model was written.
