Closure run of release 2.0
==========================

Run closure_2_0: ``make signoff NUM_CORES=8`` in a fresh clone of commit db98735, with ``build/`` linked to an
empty folder. It built and signed off release 1.1, then the ECO of release 1.2, then the 150 MHz grade, and ran
``make -k checks`` on the three layouts. Then ``make g150-release`` ran the release bars on the grade's
configuration. Both ran on 8 threads.

Releases 1.1 and 1.2 are unchanged
----------------------------------

The constraints now read the period from ``CORE_PERIOD``, the clock tree, floorplan, ECO, views and clock check
scripts gained the grade's settings and checks, and the configurations name their own modes and power workload.
None of it changes what the 115 MHz releases build. Their stages ran again, since the content of their inputs had
changed, and gave the same files as the closure runs of releases 1.1 and 1.2:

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

The grade's files equal those of its sign-off run g150_signoff (run record Layouts of the 150 MHz grade), so the
grade's figures there are the closure run's.

Results
-------

``make signoff`` took 93 min 39 s and exited with status 0.

::

   SIGNOFF PASS mineola_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mineola_dec_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mineola_dec_150: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
     - 150 MHz grade
   * - Setup, worst (func, slow)
     - +2.008 ns at 8.70 ns
     - +2.008 ns at 8.70 ns
     - +0.091 ns at 6.667 ns
   * - Hold, worst (fast)
     - +0.060 ns
     - +0.060 ns
     - +0.080 ns
   * - Power on the workload (typical)
     - 27.22 mW
     - 27.22 mW
     - 35.31 mW
   * - Decapsulations per second
     - 7,974
     - 7,974
     - 10,405
   * - Mutants caught, all / control
     - 26 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - Coverage, lines / branches
     - 99.7% / 99.6%
     - 99.7% / 99.4%
     - 99.7% / 99.4%
   * - Static IR drop
     - 0.05%
     - 0.05%
     - 0.06%

Own checks, ``make -k checks`` on the three layouts: every target passed. Lines from the log:

::

   scan shift: 8 chains of 1121 to 1128 flops, 9017 in all, at 25 MHz: pass
   fanout: 732 registers in 29 patterns, worst 15 loads (u_keyeq.token_low[9]$_DFF_P_), limit 16: pass
   clock (slow, func): slew at 9025 clock pins, worst 130.3 ps at u_eval.g_cell[3].u_cell.a2[0]$_DFFE_PP0P_/CLK; ...
   clock (fast): register means core_clk 0.904 ns, hclk 0.805 ns, hclk minus core_clk -0.100 ns
   current: 532172 segments of VDD VSS, worst wire 17.7% of its limit ..., worst via 1.5% ...: pass
   check_views: 0 failed
   scan shift bad: pass, the run failed on the gate with SCE tied low
   scan capture: PASS, 5 s
   power: 35.29 mW in 36533 cells, 2057 of them in the clock tree, 9018 registers
   LEF of the 150 MHz grade equals build/eco/views/mineola_dec.lef but for the pins' antenna data

These are the grade's; releases 1.1 and 1.2 gave the figures of their own closure runs, with the clock check's
new slew figures of 128.0 ps (slow) and 57.6 ps (fast) at the clock pins in both modes, and the scan capture
check again failed on release 1.1's netlist, as it must (1,538 held flops loaded).

``make g150-release`` (``signoff run signoff/mineola_dec_150.toml --release``) on the same build, 10 min 38 s:

::

   SIGNOFF PASS mineola_dec_150: 31 passed; not applicable: rebuilt, levels, faults

Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) passed at commit e8d04ca, whose code is
that of db98735: 12 passed, 0 failed, in 7 min 8 s, and again at commit e1185a8 in 8 min 0 s.

Not run: glitch power, dynamic IR drop and the density rules, as in the earlier releases.
