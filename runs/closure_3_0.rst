Closure run of release 3.0
==========================

Run closure_3_0: ``make signoff NUM_CORES=8`` in a fresh clone of commit af129db, with ``build/`` linked to an
empty folder. It built the layouts and views of release 1.1, the ECO of release 1.2, the 150 MHz grade and the
compact derivative in turn, ran their four whole sign-off runs side by side with 4 threads each, and then
``make -k checks`` on the four layouts. Then ``make compact-release`` ran the release bars on the derivative's
configuration on the same build. Commits after af129db change documents only.

Earlier releases are unchanged
------------------------------

The floorplan, placement, clock tree and ECO scripts gained the derivative's settings (the ciphertext buffer's
shift and orientation, cell padding, the global route after the first placement, clock driver sizing, the ECO's
rounds), each off or at its old value unless the derivative's settings file sets it. The stages of the other
releases ran again, since the content of their inputs had changed, and gave the same files as their closure
runs:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - SHA-256
   * - Release 1.1 synthesized netlist
     - 253cf93a0e3e9617c509eff71fa578488165d17e8a70688fd1dea0a342b9b611
   * - Release 1.1 routed DEF (5_final.def)
     - daacd3e2435bc601c8aef967fe8acbe073d930cc5c600f5a7342ce9664cdeaa2
   * - Release 1.1 final netlist
     - ab99033aade1d7747e3474aa6b6dbf7a2ec43b4e82ab966bffc221606f98138b
   * - Release 1.2 patched synthesis (the ECO's reference)
     - 966185d3496693c5ba921c56e603cbe8d4d8e46c587e1dbe666460bdf77f9690
   * - Release 1.2 ECO DEF
     - d48587207f5b6d2e855d7043e2ee00a0349f3a53e70c68ee8c755ecd588ec3fb
   * - 150 MHz grade synthesized netlist
     - e0b38da39e026272958150baffc143fd72d229ce5ca4a9aaba51e87f5226216f
   * - 150 MHz grade routed DEF
     - d9834107fe58f076b5dc6f817c9b26a6d9e8d46e0ecf5efbed15976110f6a292
   * - 150 MHz grade final netlist
     - 85eaf6bd4a614bb45afea67feb8c6225c145d6b1e6754327f89fe2df629f9ed4
   * - Compact derivative synthesized netlist (equal to release 1.2's ECO reference)
     - 966185d3496693c5ba921c56e603cbe8d4d8e46c587e1dbe666460bdf77f9690
   * - Compact derivative routed DEF
     - 09bc9524a91da30709c0b8c6fd53a730de8d06385678bfa6879aef01914f8d23
   * - Compact derivative final netlist
     - b88fa56776bb87fb94a7910969228e9a68646ed07c96a3b68fc1f4c032526cd4
   * - Compact derivative LEF
     - fb4d21dc635b1b70ee6ebde63a99b9b23e185eda84bda8819a0cba246a01dfa4

The derivative's files equal those of run compact_signoff (run record Layouts of the compact derivative), so its
figures there are the closure run's.

Results
-------

``make signoff`` took 67 min 36 s and exited with status 0. The four sign-off runs side by side took about
40 minutes and up to 40 GB of the machine's 47 GB.

::

   mineola_dec: SIGNOFF PASS mineola_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mineola_dec_eco: SIGNOFF PASS mineola_dec_eco: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_150: SIGNOFF PASS mineola_dec_150: 31 passed; not applicable: rebuilt, levels, faults
   mineola_dec_compact: SIGNOFF PASS mineola_dec_compact: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ECO)
     - 150 MHz grade
     - Compact derivative
   * - Setup, worst (func, slow)
     - +2.008 ns at 8.70 ns
     - +0.091 ns at 6.667 ns
     - +1.768 ns at 8.70 ns
   * - Hold, worst (fast)
     - +0.060 ns
     - +0.080 ns
     - +0.063 ns
   * - Power on the workload (typical)
     - 27.22 mW
     - 35.31 mW
     - 27.25 mW
   * - Die area
     - 2,733,010 um2
     - 2,733,010 um2
     - 2,160,538 um2
   * - Decapsulations per second
     - 7,974
     - 10,405
     - 7,974
   * - Static IR drop, worst rail
     - 0.05%
     - 0.06%
     - 0.054%

Own checks, ``make -k checks`` on the four layouts: every target passed, the bad-input targets among them
(scan shift with a gate's SCE tied low on three layouts, scan capture on release 1.1's netlist, the floorplan
check with two west pins traded on the derivative, and the tree slew check on the grade). Lines of the
derivative from the log:

::

   scan shift: 8 chains of 1121 to 1128 flops, 9017 in all, at 25 MHz: pass
   fanout: 732 registers in 29 patterns, worst 14 loads (u_keyeq.token_low[9]$_DFF_P_), limit 16: pass
   clock (slow, func): tree slew PASS, 13296 pins of 2134 clock nets within 150.0 ps, worst 125.1 ps at u_eval.clockgate$_3/CLK
   clock (fast, func): tree slew PASS, 13296 pins of 2134 clock nets within 150.0 ps, worst 81.7 ps at clkbuf_3_0_0_u_keyeq__00392_/A
   current: 482815 segments of VDD VSS, worst wire 15.6% of its limit ..., worst via 1.2% ...: pass
   check_views: 0 failed
   power: 27.24 mW in 35812 cells, 2132 of them in the clock tree, 9018 registers
   floorplan bad: pass, the check failed on the west edge's pin order alone
   clock tree bad: pass, the check failed on the grade's tree slew

``make compact-release`` (``signoff run signoff/mineola_dec_compact.toml --release``) on the same build,
11 min 20 s:

::

   SIGNOFF PASS mineola_dec_compact: 31 passed; not applicable: rebuilt, levels, faults

Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) passed at commit ca1023d, whose flow is
that of af129db but for the settings that leave the layout unchanged: 15 passed, 0 failed, in 10 min 3 s, and again
at commit f630b93 in 10 min 22 s.

Not run: glitch power, dynamic IR drop and the density rules, as in the earlier releases.
