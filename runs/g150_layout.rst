Layouts of the 150 MHz grade
============================

The grade implements the RTL of release 1.2 with core_clk at 6.667 ns through the stage scripts of the 115 MHz
releases, with the settings of ``flow/grade_150.tcl`` (``make g150-final``, build folder ``build/g150``). Three
layouts decided the grade's clock plan. Each was built in about 1.5 minutes on 8 threads, and each was judged by
sign-off's timing checks before a whole run.

First layout: the SRAM clock lead alone
---------------------------------------

Run g150_first, commit 1e91193 less the fixes below (flow of commit 8427479, SRAM_CLOCK_LEAD 1.1 ns and a buffer
delay of 0.3 ns in the clock tree stage). Synthesis at 6.667 ns gave 28,012 cells (28,015 at 8.70 ns); its only
miss before layout was the key bank read with ideal clocks, which the lead is for.

After routing, one endpoint failed at sign-off's slow corner:

::

   fail setup/func/slow_1p08V_125C: -0.50823 ns (at least 0), scan_in[0] to u_key_bank2.dout_q[0]$_DFF_P_/SCD

Hold repair at global route had turned the buffer on scan_in[0]'s 2 mm wire to the head of chain 0 into a delay
cell (sg13g2_dlygate4sd2_1, 1.54 ns at 243 fF), which the global routes underrated. The grade's layout therefore
ends with the timing ECO stage of the flow (``flow/eco.tcl``, FINAL_STAGE 4_eco) on the extracted layout, with
0.1 ns of setup in hand: it sized the delay cell back to a buffer, added one hold buffer and routed 14 nets
again, and the whole sign-off run then passed every check of timing, layout and decks (setup +0.142 ns, hold
+0.100 ns fast, DRC and LVS clean, 27 checks passed). Power, IR and goals could not run, because the shared
power workload named the 115 MHz bench run, and the record had no row for the grade; both are fixed in the
configuration.

Two faults of this layout were found after that run:

* It was built from the synthesized netlist of release 1.1, not the grade's. The exported make variable
  SYNTH_NETLIST_FILES of the top-level make reached the grade's sub-make, whose floorplan log reads
  ``read build/synth/mineola_dec.v``. Sign-off's equivalence and RTL checks passed regardless, because both hold
  scan_en and test_mode at 0, where release 1.1's and release 1.2's clock-gate test enables agree. The grade's
  make variables now name its netlist, and the scan capture check of ``make checks`` tells the two apart.
* A review of the clock plan found that all seven SRAM buffers hang on the tree's trunk
  (clknet_1_0__f_core_clk, 441.6 fF), which made the core registers 0.146 ns later than the placement estimate
  that had sized the hclk chain: hclk ended 0.145 ns early at slow and 0.106 ns early at fast, against 0.049 ns
  in release 1.1. The taps near the aim lie 0.23 and 0.37 ns apart, so the lead was a matter of which tap the
  estimate fell nearest to, and nothing checked it (design review, cases G150-R1 and G150-R2).

Second layout: one trunk buffer for the SRAMs
---------------------------------------------

Hanging the seven SRAM buffers on one sg13g2_buf_16 at the tap unloads the trunk, but that buffer then drives
seven long branches, and the leads came out at 0.60 to 1.02 ns in the placement estimate, under the floor. The
stage stopped, and the idea was dropped. Taking the register mean again after the taps and trimming each lead
at the clock tree stage also failed: the placement estimate of the SRAM branches was 0.26 ns too long against
the routed layout, so the trimmed leads came out at 0.93 to 1.04 ns after routing, and hclk 0.16 ns late.

Third layout: clock tuning on the extracted layout
--------------------------------------------------

Run g150_clock, commit 2ec03bb. Each SRAM takes the latest tree net that arrives early enough for the aim, so its
lead can only be too long. The ECO stage, on the flow's own extraction of the routed layout, then adds delay
buffers at the hclk root until the hclk registers' mean is within 0.05 ns of the core registers', and behind each
SRAM clock buffer until its lead is within 0.05 ns above 1.1 ns. It stops when a lead is under 0.99 ns.

::

   eco: hclk registers at 2.007 ns after 1 buffers, core_clk registers at 2.021 ns
   eco: u_ct_buf.u_macro/A_CLK 1.099 ns ahead after 2 buffers
   eco: u_key_bank0.u_macro/A_CLK 1.105 ns ahead after 2 buffers
   eco: u_key_bank3.u_macro/A_CLK 1.080 ns ahead after 1 buffers
   eco: 85 nets routed anew
   eco: 0 design rule violations, 0 antenna violations

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless named)
     - First layout
     - Third layout
   * - Worst setup, func
     - +0.142 ns (scan_in[7] to the hclk status synchronizer)
     - +0.061 ns (the same path)
   * - Key bank read
     - +0.361 ns
     - +0.276 ns
   * - Worst hold, fast
     - +0.100 ns
     - +0.100 ns
   * - hclk mean minus core_clk mean, slow / typical / fast
     - -0.145 / -0.132 / -0.106 ns
     - -0.028 / -0.059 / -0.053 ns
   * - SRAM clock leads (clock check, without derates)
     - 1.10 to 1.19 ns
     - 1.00 to 1.05 ns
   * - Port skew, clock slew
     - 0.098 ns, 83 ps
     - 0.091 ns, 85 ps
   * - Power on the workload at 6.667 ns
     - not measured
     - 35.4 mW

The worst path of both is scan_in[7] into the first flop of chain 7, a synchronizer of the hclk domain. The
port's budget of 3.9 ns counts from the core registers' mean arrival (about 2.0 ns), and the path is bounded by
the crossing's 6.667 ns with no capture latency, so its slack falls as the core tree's latency rises. It is idle
in func mode. The budget is the project's own and stays as it is (design review, case G150-R4).

Fourth layout: the pins of release 1.2, and repair on the ECO's own wires
--------------------------------------------------------------------------

The third layout was the first built from the grade's own netlist, and sign-off's frozen check then failed on it:

::

   fail pins: 277 changes: bist_done (was Metal2 1677.5 0.0 1677.7 0.72, is Metal2 1676.54 0.0 1676.74 0.72), ...
   fail pin_order: 260 changes: bist_done (was bottom edge after scan_en, is bottom edge after test_mode), ...

The pin placer orders pins within their edge ranges by the netlist's connections, so a new netlist moves them.
The floorplan stage now copies each signal pin's shape from the floorplan DEF of the 115 MHz build when make
names one (PIN_PLACEMENT_DEF), and checks that every signal port got its shape; the 115 MHz releases still use
the pin placer, with the same result as before. The same sign-off run also failed the electrical check on one
pin:

::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ct_buf.u_macro/A_BIST_EN 1.022 ns (at most 1)

Its net (from load_slew10823) had 25 fF of wire after routing and 200 fF after the ECO stage had routed it again
around the ciphertext buffer, after its own repair. The ECO stage now extracts its result and repairs slew and
load on those wires, routing what it changes, until a round changes nothing (two rounds here, three nets).

Run g150_signoff, on the layout of the flow at commit dd2f816: ``signoff run signoff/mineola_dec_150.toml
--record`` gave SIGNOFF PASS with 30 checks passed (its record row committed in 3e833b9), and ``make checks-g150``
at commit 388b905, whose hand-off SDC states the period as a number, passed every own check of the grade.

.. list-table::
   :header-rows: 1

   * - Path class (sign-off parasitics, ``make g150-study`` on this layout)
     - Release 1.2 at 6.667 ns (g150_study)
     - Grade (g150_signoff)
   * - Key bank reads, setup at slow
     - -0.025 ns (64 failing)
     - +0.216 ns
   * - Other macro reads, setup at slow
     - +0.909 ns
     - +1.448 ns
   * - Into the macros, setup at slow
     - +2.118 ns
     - +1.432 ns
   * - Into the macros, hold at slow / fast
     - +0.198 / +0.060 ns
     - +0.454 / +0.170 ns
   * - Capture registers after the macros, hold at fast (key banks / others)
     - +1.865 / +1.420 ns
     - +1.694 / +1.224 ns
   * - Horner loop, setup at slow
     - +1.135 ns
     - +1.470 ns
   * - Key equation, setup at slow
     - +0.460 ns
     - +0.961 ns
   * - Port paths, setup at slow
     - +0.425 ns
     - +0.415 ns
   * - Crossings (scan_in[7] into the hclk chain's first flop), setup at slow
     - +0.075 ns
     - +0.091 ns
   * - Shift mode, setup at slow / hold at fast
     - +0.788 / +0.060 ns
     - +1.175 / +0.080 ns
   * - Port registers' distance from their clock's mean (core_clk, slow)
     - 0.130 ns
     - 0.076 ns

The SRAM clock leads of this layout are 1.065 to 1.149 ns in the ECO stage (with derates) and 1.010 to 1.092 ns
at slow and 0.464 to 0.537 ns at fast in the clock check (without). hclk's mean lies 0.054, 0.064 and 0.048 ns
before the core registers' at slow, typical and fast (sign-off's clock arrivals).

Not run on this layout: glitch power, dynamic IR drop and the density rules, as in the 115 MHz releases.
