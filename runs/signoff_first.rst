First whole sign-off run
========================

Run: ``signoff run signoff/mineola_dec.toml -j 8`` on the layout built by ``make final views`` from the RTL of
commit 63f5c4f (flow of commit 6937a83, constraints of cd39e96), 29 minutes. Verdict SIGNOFF FAIL, with 23 checks
passed, 4 not applicable and 7 failed.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +1.470 / +3.013 / +3.607 ns
   * - Hold slack, func, slow / typical / fast
     - +0.173 / +0.079 / +0.030 ns
   * - Hold slack, shift, slow / typical / fast
     - -0.994 / -0.666 / -0.473 ns (45 of 18,867 endpoints)
   * - Router violations, KLayout DRC (main and extra rules), LVS
     - 0, 0, clean
   * - Power at the workload (typical corner)
     - 46.1 mW
   * - Static IR drop, fed along every TopMetal1 strap
     - 0.45 mV (0.04%)
   * - Die, core, utilization
     - 2,322.9 x 1,176.5 um, 2.626 mm2 core, 60%
   * - Cells (logic, placed with fill and buffers)
     - 31,256, 40,750
   * - Latency, interval, rate
     - 28,229 cycles, 14,415 cycles, 7,974 per second

Failures, their causes and the fixes that followed:

* structure: the scan lockup latch and 30 AHB input bits that the registers never read (haddr[1:0],
  htrans[0], hwdata[31:5]) were not listed. Both are listed now with their reasons.
* crossings: no crossing was listed. The synchronizers of static levels and handshake lines, the reset
  synchronizer and the handshake words qualified by them are listed now.
* rtl: design.json called hresetn a synchronous reset, while it resets registers asynchronously (it is only
  released synchronously). Corrected.
* mutants: with no mutant on, the basic run failed on the RTL as the synthesis front end reads it. An indexed
  part-select in the output stage was written back as a negative-offset select, which the simulator reads as
  offset zero. The output stage now writes constant slices (commit e70b3ed), and the mutant run then caught 25
  of 30 (one short of the bar) and 17 of 20 in control logic.
* slack: in shift mode the two clocks are in phase, so paths between core_clk and hclk have hold checks, while
  the flow repaired hold only under the functional constraints. The hclk tree arrives at 0.47 ns and core_clk at
  2.00 ns at the slow corner, so the 45 crossing endpoints miss by up to 0.99 ns.
* electrical: u_ct_buf A_ADDR[5] had a slew of 0.626 ns against the macro's limit of 0.595 ns.
* record: there was no runs/signoff.csv yet.

The IR-drop figure rests on feeding every TopMetal1 strap along its whole length. The configuration now feeds
the grid only where a 300 um TopMetal2 grid of the chip would meet the straps.
