Second whole sign-off run
=========================

Run: ``signoff run signoff/mineola_dec.toml -j 8 --record`` on the layout built by ``make final views`` at commit
3ebd89f (RTL of commit e70b3ed, configuration of commit 77114e0), 27 minutes. Verdict SIGNOFF OPEN: 28 checks
passed, and the only failure is the mutant check, which stands on the open list.

The fixes since the first run: the hclk tree now starts behind a buffer chain that brings its mean latency to
that of the core registers, hold is repaired in the func and shift modes together, repair_design runs on the
global routes with a slew margin, the crossings, the lockup latch and the unread AHB bits are listed, and the
grid is fed only where a 300 um TopMetal2 grid of the chip would meet its straps.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func, slow / typical / fast (ns)
     - +1.470 / +3.013 / +3.607
     - +1.754 / +3.098 / +3.651
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.173 / +0.079 / +0.030
     - +0.206 / +0.118 / +0.059
   * - Hold slack, shift, slow / typical / fast (ns)
     - -0.994 / -0.666 / -0.473
     - +0.206 / +0.118 / +0.059
   * - Worst slew against its limit
     - 0.626 ns against 0.595 ns (u_ct_buf A_ADDR[5])
     - within every limit
   * - Clock skew, port skew, clock slew
     - 0.432 ns, 0.294 ns, 69 ps
     - 0.238 ns, 0.108 ns, 68 ps
   * - Static IR drop (typical corner)
     - 0.04%, fed along every strap
     - 0.05% (0.63 mV), fed at 96 points a net
   * - Power at the workload
     - 46.1 mW
     - 46.2 mW (clock 11.0 mW, leakage 0.012 mW)
   * - Mutants caught, all and control
     - not judged
     - 25 of 30 (bar 26), 17 of 20 (bar 14)
   * - Coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.6%

The layout: die 2,323.0 x 1,176.5 um (2.733 mm2), core 2.626 mm2, 60.0% utilization with the macros, 31,298 logic
cells (32,050 after synthesis), 8,999 registers, 2.43 m of signal wire, 0 router violations, 0 KLayout DRC
markers with the main and the extra rules, LVS clean. The latency is 28,229 cycles in every bench run and the
interval 14,415 cycles, 7,974 decapsulations per second.

The mutant check's five survivors are listed in the open items with the reason why no legal input shows them.
The check's own proof of each ended undecided, so none was replaced.

The own checks on the same layout (``make checks``) passed: start-up with no unknown control output on the
RTL, the synthesized and the final netlist, a scan shift through all eight chains (1,124 and 1,125 flops), at
most 15 loads on any broadcast register, clock latency at both corners, the grid's worst wire at 15% of its DC
current limit, and no TopMetal2 shape.

Sign-off's summary::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  crossings    7 of 7 items passed, 82 s
    PASS  bench        13 of 13 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 124 s
    PASS  corners      12 of 12 items passed, 124 s
    PASS  slack        42 of 42 items passed, 127 s
    PASS  macros       15 of 15 items passed, 228 s
    PASS  exceptions   3 of 3 items passed, 245 s
    PASS  clocks       16 of 16 items passed, 245 s
    PASS  constrained  19 of 19 items passed, 245 s
    PASS  sdc          23 of 23 items passed, 254 s
    PASS  gatesim      18 of 18 items passed, 306 s
    PASS  coverage     3 of 3 items passed, 329 s
    PASS  routing      6 of 6 items passed, 342 s
    PASS  power        4 of 4 items passed, 353 s
    PASS  rtl          6 of 6 items passed, 390 s
    PASS  ir           2 of 2 items passed, 470 s
    PASS  lvs          12 of 12 items passed, 541 s
    OPEN  mutants      1 of 2 items passed, 585 s
    PASS  drc          3 of 3 items passed, 1637 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mineola_dec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
