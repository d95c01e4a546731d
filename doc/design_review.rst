Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and
the plan. Each finding below came with a concrete failing case, and each was fixed in the plan before the RTL
was written. A second reading of the plan against the requirements raised cases C1 to C3, which were settled
in the specification and the reference model. Case C4 came from the reference model's own tests and changed
the reject rule. The clock gating of release 1.1, the 150 MHz grade and the compact derivative were reviewed the same way
(sections Review of the clock gating, Review of the 150 MHz grade and Review of the compact derivative). The last column gives the result of each covering test in the
closure run, ``make signoff`` from a clean checkout of commit 0259ff6 (run record "Closure run").

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Closure run
   * - R1
     - After 127 division-free Euclid steps the inversion leaves v S = c (mod g) for a constant c other than 1
       (0x302 in one case). Adding x to c S^-1 gives a polynomial whose square root does not lead to the
       error locator, so every valid ciphertext is rejected.
     - High
     - v is multiplied by c^-1 = c^4094, computed on the key-equation multipliers, before x is added. The
       model uses the same steps.
     - Model test of T S = 1 (mod g) after normalization, and every valid decapsulation in the bench.
     - Passed. All nine bench runs decode bit-exact on the RTL and on both netlists (bench, gatesim).

   * - R2
     - A key frame arrives while a ciphertext frame is offered. The ciphertext was admitted and the loader
       stopped half way, so a frame was decoded with a mixed key. Under back-to-back traffic the key frame
       could wait forever.
     - High
     - One interlock. A first key beat with loading enabled clears key validity and closes admission, the
       loader takes beats once no frame is in flight, and validity returns only after a frame of exactly
       1,776 beats.
     - Bench run ``keyload`` (both streams in one cycle, key frame during traffic, short and long frames).
     - Passed (bench run ``keyload``).

   * - R3
     - Admission that waited for the whole schedule to be free spaced frames by a full latency (about
       4,100 decapsulations per second). A frame with TLAST on its first beat waited inside the block and
       saw 42,439 cycles of latency.
     - Medium
     - Admission reserves a slot at the first beat, and the fixed schedule starts on the TLAST beat.
     - Bench runs ``workload`` (decapsulation interval) and ``malformed`` (equal latency for TLAST on beat
       1, 12, 13 and 16).
     - Passed. Interval 14,415 cycles (7,974 per second), latency 28,229 cycles in every run.

   * - R4
     - The sink holds err_tready low for 30,000 cycles while frame W is sent from error buffer 0. Frame X,
       admitted two slots later, fills error buffer 0 and W's remaining beats carry X's bits.
     - Medium
     - Admission also waits until the error buffer that the frame will fill has sent its last beat.
     - Bench run ``stall``.
     - Passed (bench run ``stall``).

   * - R5
     - bist_start during traffic writes march patterns into the key banks while a frame is evaluated, sends
       them under a stale err_reject and leaves key validity set. A functional read can fall next to an
       A_BIST_EN change, which the macros forbid.
     - High
     - BIST starts only with the block drained, clears key validity, and holds A_MEN and A_BIST_MEN low for
       a cycle on each side of every A_BIST_EN change.
     - Bench run ``bist``.
     - Passed (bench run ``bist``). The BIST unit bench's pin monitors passed from zeros and random starts.

   * - R6
     - A done flag crosses as a toggle. hresetn alone clears the hclk side, and after release the stored
       toggle reads as a new event, so the counter shows a decapsulation that never happened.
     - Medium
     - Counters and sticky bits stay in the core domain and are read over four-phase handshakes that are
       idle low on both sides after either reset.
     - Bench runs ``reset_core``, ``reset_ahb`` and ``reset_both`` (each reset alone and both together after an odd
       number of events, counters checked).
     - Passed (bench runs ``reset_core``, ``reset_ahb``, ``reset_both``).

   * - R7
     - AHB releases HRESETn synchronously and allows a transfer in the next cycle. Behind a reset
       synchronizer the slave's address-phase registers are still in reset, so a write completes OKAY and
       is lost.
     - Medium
     - The register interface uses hresetn directly, with recovery and removal timed against hclk.
     - Bench runs ``reset_ahb`` and ``reset_both`` (access in the first hclk cycle after hresetn rises),
       recovery and removal checks at sign-off.
     - Passed. Bench runs passed, and recovery and removal of hresetn are met in the slack check.

   * - R8
     - The 64x64 macro is 784.48 x 64.36 um with its pins on a long edge. Turned to face east it is 784.48 um
       tall, more than the 782.32 um band between the bank rows.
     - High
     - The ciphertext buffer lies flat across the west part of the band with at least 40 um of channel on
       each side.
     - Floorplan check in CI (orientation, channels) and the placed design.
     - Passed (sign-off's macro and placement checks, and the CI floorplan check on the same placement).

   * - R9
     - The SRAM supply pins are vertical Metal4 strips. Turned by 90 degrees they run parallel to the
       horizontal Metal5 straps, which can then not tie them without shorting.
     - Medium
     - Every macro keeps an unrotated orientation (R0, MX, MY or R180).
     - Floorplan check in CI (orientation), and sign-off's macros and grid checks.
     - Passed (sign-off's macros and grid checks).

   * - R10
     - At the slow corner the hold time is 0.85 ns on A_ADDR but 0.99 to 1.22 ns on A_DIN and A_BM. A clock
       lead sized for the address leaves 640 data and mask pins about 0.14 ns short.
     - Low
     - The SRAM clock lead or the hold buffers are sized from A_DIN and A_BM.
     - Sign-off hold at both corners on the macro pins.
     - Passed. Worst hold +0.059 ns at the fast corner, on A_DIN of key bank 2.

   * - C1
     - A key frame is half written when BIST starts, since the block counts as idle. BIST overwrites the
       banks, the loader's writes are lost while A_BIST_EN is high, and at TLAST the beat count is 1,776,
       so a destroyed key is marked valid.
     - High
     - Key loading and BIST exclude each other. BIST waits for the end of a key frame that has started,
       key_tready stays low while BIST is pending or running, and BIST wins when both are pending.
     - Bench run ``bist`` (bist_start during a key frame, key frame offered during BIST).
     - Passed (bench run ``bist``).

   * - C2
     - Ciphertext beats 0 to 4 are taken and the source pauses. A key frame arrives, no schedule is running,
       and the loader starts. The remaining beats are still taken, and TLAST starts the syndrome array
       while the key is written.
     - High
     - A frame is in flight from its first accepted beat to its last error beat. key_tready and BIST wait
       for that, so a key frame waits for the open frame's TLAST and its decapsulation.
     - Bench run ``keyload`` (key frame during a partly received ciphertext frame).
     - Passed (bench run ``keyload``).

   * - C3
     - core_rst_n is held low while the fabric reads a core counter. The core side cannot acknowledge, so
       hreadyout stays low for as long as the reset lasts, and a master that releases the reset through
       the same fabric hangs.
     - Medium
     - The core reset state is synchronized into hclk. While it is active, every access that needs the
       core, including one already waiting, ends with the ERROR response and its request is withdrawn.
     - Bench run ``reset_core`` (counter read during a core reset, including one already waiting).
     - Passed (bench run ``reset_core``, and the register-interface unit bench in CI).

   * - C4
     - A ciphertext made from 63 errors, under a key whose support holds field element 0. The decoding steps
       give sigma = x^2 sigma', so element 0 becomes a root, the error vector reaches weight 64, and the
       frame is accepted although its error vector does not give the ciphertext. Found by the reference
       model's tests.
     - High
     - A frame is also rejected when sigma does not have degree exactly 64 (sigma_65 not zero or sigma_64
       zero). A sigma of degree 64 with 64 distinct roots in the support belongs to an error vector whose
       syndrome is the ciphertext, so weight and degree together decide validity.
     - Model test of short error vectors; bench run ``basic`` (record 13 of the first case file); the
       evaluation-array and output-stage unit benches.
     - Passed (bench run ``basic``; the model tests and unit benches in CI).

Review of the clock gating
--------------------------

The clock gating of release 1.1 was reviewed apart from its design, from the requirements, the specification
and the interface description alone, not the RTL. Each finding came with a failing case worked from
the plan's text. None of them showed a fault in the RTL, which already did what each fix asks, but each showed a
rule that the plan did not state, and the specification now states it (section Clock gating). The last column
gives the result of each covering test in the closure run of release 1.1 (commit 8f5912e).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Closure run
   * - G1
     - The plan clocked the input port registers only with an accepted beat, and the BIST only while it runs.
       Read so, a key offer while key_tready is low is never registered and the block deadlocks, a TLAST beat
       is seen again in every later cycle, and no BIST request is taken.
     - High
     - Only tdata is gated. The valid and last flags stay on the free clock, and the BIST request, its
       pending flag and status live in the control unit and the register interface on the free clock.
     - Bench runs ``keyload``, ``malformed``, ``stall`` and ``bist``.
     - Passed (bench on the RTL and both netlists).
   * - G2
     - The plan opened every gate in front of registers with a reset while the core reset is asserted. Read
       so, IRQ_MASK behind an inferred hclk gate would load hwdata during a core reset, and the core reset
       would reach hclk gates without a synchronizer.
     - Medium
     - Only the RTL's gates in the core domain open in reset, on the synchronized core reset. Inferred gates,
       those of the hclk domain among them, take their enables as written.
     - Bench runs ``reset_core``, ``reset_ahb`` and ``reset_both`` from random starts; gate-level simulation
       from three random starts and all ones.
     - Passed (bench, gatesim).
   * - G3
     - The plan did not say where ring R gets its 1 or the read token its start. Stopped through the
       conversion and idle between frames, either would carry the previous frame's state into the next.
     - Medium
     - R is written in the load pass that opens every run, and its two stages are gated with it. The token
       is set by the store's write in every frame.
     - Bench run ``workload`` (back-to-back frames, checked bit-exact against the model's vectors).
     - Passed (bench run ``workload``).
   * - G4
     - The plan did not say that BIST reads open the capture gate. Without them, March C- compares stale data.
     - Medium
     - The capture gate opens after a read on either port.
     - BIST unit bench and bench run ``bist``.
     - Passed (bench run ``bist``, unit bench in CI).
   * - G5
     - The output registers were clocked "when a held word moves on", which never loads the first word.
     - Low
     - They are clocked when free (err_tvalid low or the beat taken) and a word is waiting.
     - Every bench run that sends a frame.
     - Passed.
   * - G6
     - The hclk root delay and its match to the core registers were sized on release 1.0's tree, and the scan
       test enable opens every gate in capture, so scan tests no gate enable.
     - Low
     - The match is measured again on every layout (0.049 ns in the closure run of release 1.1). Release 1.2
       gives every gate scan_en alone as its test enable, as an ECO on the layout of release 1.1, so in
       capture each gate follows its own enable.
     - Sign-off clocks and slack checks in the shift mode. The scan capture check on the ECO layout, and its
       failing run on the netlist of release 1.1.
     - Passed (clocks, slack). Closure run of release 1.2: scan capture passed with no wrong flop of 9,017.


Review of the 150 MHz grade
---------------------------

The budgets of the 150 MHz grade (timing, power and latency) were worked from the Liberty tables and the records
of release 1.2 in a review kept apart from the plan, before the grade was laid out (cases S1 to S3). Once the
grade's clock plan was written and its first layout signed off, a second review, kept apart from both, took the
plan, the clock tree and ECO stages and the sign-off reports of that layout, and worked each finding
from the Liberty tables and those reports (cases G150-R1 to G150-R4). The specification's section Speed grade of
150 MHz states each fix. The last column gives the result in the grade's whole sign-off run g150_signoff (run
record Layouts of the 150 MHz grade).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A lead of the SRAM clocks smaller than release 1.2's 0.8 ns leaves the key bank read failing at
       6.667 ns: the 512x64 macro's 6.44 ns clock-to-output, derated by 5 %, with 0.34 ns of setup and 0.26 ns
       of uncertainty, is 0.69 ns longer than the period, and release 1.2's own read re-timed at 6.667 ns fails
       by 0.025 ns.
     - High
     - The grade's lead aims at 1.1 ns and stops under 0.99 ns, derived from derated Liberty values. It is a
       setting of the grade, so the 115 MHz releases keep 0.8 ns.
     - Timing study g150_study; sign-off setup on the key bank reads and hold on every macro pin at both
       corners; the clock check's lead floors.
     - Passed. Key bank reads +0.216 ns at slow, macro input hold +0.170 ns at fast and +0.454 ns at slow.
   * - S2
     - A two-cycle read of the key banks breaks where reads come in consecutive cycles: the evaluation start
       and the arbiter's regrant after a collision. With all four banks on one address, A_DOUT changes 2.2 ns
       after the second edge at the fast corner, before a two-cycle capture.
     - Medium
     - No multicycle path: the read stays in one cycle, closed by the lead, and the Horner loop stays in one
       cycle.
     - Sign-off's exceptions check (the constraints hold no multicycle path), and the bench.
     - Passed (exceptions, bench at 6.667 ns).
   * - S3
     - A need of 10,400 decapsulations per second leaves 7 cycles of interval at 6.667 ns.
     - Low
     - The need is at least 10,000 per second, the locked goal, which allows an interval of up to 14,999
       cycles.
     - The bench's decap_interval_cycles against the goal decaps_per_s.
     - Passed. 10,405 per second (interval 14,415 cycles), latency 28,229 cycles with no spread.
   * - G150-R1
     - All seven SRAM buffers hang on the register tree's trunk. Their wires made the core registers 0.146 ns
       later than the estimate that sized the hclk chain, so hclk ended 0.145 ns early at slow and 0.106 ns at
       fast (0.049 ns in release 1.1), and the grade's worst path lost 0.15 ns.
     - Medium
     - The ECO stage matches hclk to the core registers on the extracted layout with delay buffers at the
       hclk root. One trunk buffer for all SRAMs was tried and dropped, since it drove seven long branches and
       the leads fell to 0.60 ns.
     - Sign-off's clock arrivals and shift-mode hold at every corner; the clock check's register means.
     - Passed. hclk minus core_clk -0.054, -0.064 and -0.048 ns at slow, typical and fast; shift hold +0.080 ns
       at fast.
   * - G150-R2
     - The taps near the aim lie 0.23 and 0.37 ns apart, so the lead depended on which tap the estimate fell
       nearest to, and nothing checked it. A register mean 0.17 ns later would have moved every SRAM to the
       later tap and left the key bank read at -0.015 ns.
     - Medium
     - Each SRAM takes the latest tap that is early enough, and the ECO stage trims each lead on the extracted
       layout to at most 0.05 ns above 1.1 ns, and stops under 0.99 ns. The clock check fails a key bank lead
       under 0.94 ns (slow, without derates) or any macro's under 0.34 ns (fast); it was seen to fail with a
       floor of 1.05 ns.
     - The ECO stage's lead report; the clock check in ``make checks``; sign-off setup on the key bank reads.
     - Passed. Leads 1.065 to 1.149 ns in the ECO stage; the clock check reads 1.010 to 1.092 ns at slow and
       0.464 to 0.537 ns at fast.
   * - G150-R3
     - At the fast corner A_ADDR, not A_DIN or A_BM, holds longest on the 256x16 error buffers (0.317 ns
       against 0.255 ns), and it was the worst hold pin of five macros.
     - Low
     - The specification sizes each macro's floor from its largest input hold.
     - Sign-off hold on every macro pin at both corners.
     - Passed (macro input hold +0.170 ns at fast).
   * - G150-R4
     - The grade's worst setup path is scan_in[7] into the first flop of chain 7, an hclk synchronizer, idle in
       func mode: its 3.9 ns budget counts from the core registers' mean arrival, and the crossing bound of
       6.667 ns ignores the capture latency.
     - Low
     - The project's budget of 3.9 ns for scan_in stays, as the port budgets do in every grade. The
       integration notes give the margin that is left on the chip.
     - Sign-off setup in func mode on the path delay group.
     - Passed, +0.091 ns, the grade's worst setup slack.

Review of the compact derivative
--------------------------------

The budgets of the compact derivative (area, density and routing, hold, clock and grid) were worked from the
macros' LEF files, the Liberty tables and the records of release 1.2 in a review kept apart from the plan,
before the derivative was laid out (cases K1 to K4). The specification's section Compact derivative states each
fix. The last column gives the result in the derivative's whole sign-off run compact_signoff and its own checks
(run record Layouts of the compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - K1
     - The cells at global placement fill about 62% of the core left outside the macros and their halos
       (68% after the clock tree), against 44% in release 1.2, while the flow places at a density of 0.62. The
       placer then leaves no room to spread the crowded key-equation region, and routing demand per track of
       Metal2 to Metal4 rises by about 17%. The die goal allows no larger outline at 2:1.
     - High
     - The derivative places at a density of 0.76 with no cell padding, set in its settings file, and runs a
       global route right after the first global placement. The first such route overflowed by 205 tracks,
       most of them at the ends of the ciphertext buffer, which then moved 100 um east to widen the west
       channel. The derivative's floorplan check holds the density and the padding.
     - The derivative's flow through global placement with its floorplan check in CI; the overflow of the
       first global route and its congestion picture in the run record.
     - Passed. 60.1% of the free area at global placement, 65.5% after the clock tree; overflow 34 tracks after
       the first placement and 40 after the clock tree (release 1.2 24); detailed route with 0 violations.
   * - K2
     - Hold into A_DIN and A_BM needs 1.05 ns plus 0.05 ns of uncertainty at the slow corner, more than the
       0.8 ns SRAM clock lead. Release 1.2 makes up the rest with about 0.5 ns of register clock-to-output and
       wire, which shorter wires and sharper clock edges shrink, and a new tree sets a new lead at the fast
       corner.
     - High
     - Hold into the macros is budgeted at the fast corner from the derivative's own tree. The lead keeps the
       aim of 0.8 ns, and the hold repairs of the clock tree and routing stages make up the rest with buffers
       in the strips along the pin edges, which the density counts.
     - Sign-off hold at every corner on every macro address, data, mask and enable pin; the clock check's
       leads at slow and fast.
     - Passed. Worst hold of the block +0.063 ns at fast, into A_ADDR[2] of the ciphertext buffer (release 1.2
       +0.060 ns), +0.123 ns at typical and +0.225 ns at slow; leads 0.657 to 0.816 ns at slow and 0.282 to
       0.360 ns at fast.
   * - K3
     - Entries of the key banks reach the units that read them across or around the ciphertext buffer, which
       blocks Metal1 to Metal4, and the plan did not state it.
     - Low
     - Stated in the specification. In the derivative the Horner cells lie east of the buffer and take the
       entries of banks 2 and 3 beside them, and the syndrome array, south of the buffer, takes the entries of
       banks 0 and 1 around its ends or over it on Metal5 and TopMetal1.
     - Sign-off setup on the key bank reads; the congestion picture around the buffer.
     - Passed. Setup +1.768 ns at slow, the block's worst, on the read of key bank 0; the tightest area of the
       first global route lies over the buffer at 113% of what detailed routing can fill, with 0.0% of the die
       over 100%.
   * - K4
     - The derivative takes the 115 MHz block's targets, and the project's floorplan check holds the 52%
       starting utilization of release 1.2's outline.
     - Low
     - The derivative's floorplan check holds 65% within 0.5 points, from its own synthesized netlist and its
       core. The lock carries no utilization.
     - The derivative's floorplan check in CI.
     - Passed. 65.0% (0.637 mm2 of cells and 0.707 mm2 of macros in a core of 2.067 mm2).

The review did not count IR drop as a fault: with the grid's pitches kept, the current per unit area rises by
about a quarter. The derivative's drop is 0.054% on VSS and 0.052% on VDD at sign-off, against a limit of 2.5%.

Review of the clock transition limit
------------------------------------

The clock ECOs of release 3.1, which hold every tree pin of release 1.2 and of the 150 MHz grade to 150 ps, were
worked against the margins that they touch, at both corners and in both modes, from the kit's Liberty tables and
the release records, in a review kept apart from the plan (cases T1 to T5). The specification's section
Clock transition limit states each fix. The last column gives the result in the stage and margin runs
clock_eco_115 and clock_eco_150_closed (the 150 MHz configuration's first layout, run clock_eco_150, where
named), and in the sign-off runs of the two configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - The grade's 448.5 ps pin hangs on an sg13g2_buf_2 at about 0.135 pF, and a buf_4 still gives 229 ps. As a
       buf_8 the driver and the sharper edge take about 0.31 ns (slow) and 0.12 ns (fast) off every one of up to
       eight leaves behind it, against the 0.15 and 0.05 ns of the plan. A key bank read then goes from +0.216 to
       about -0.08 ns, or the +0.080 ns fast hold to about -0.03 ns.
     - High
     - Each change's shift is estimated at both corners at every register and macro clock pin behind it, the
       driver takes the smallest size or copy that meets the aim, and a driver whose loads become more than
       0.04 ns early gets a delay cell at its own input.
     - Sign-off setup and hold at every corner on the two configurations; the before-and-after margins table.
     - clock_eco_115: setup +2.008 to +2.076 ns (slow), hold +0.060 to +0.039 ns (fast). clock_eco_150_closed:
       key bank reads +0.216..+0.337 to +0.254..+0.322 ns, setup +0.091 to +0.180 ns, hold +0.080 ns kept.
       Sign-off (clock_eco_115_signoff, clock_eco_150_closed_record): passed, setup +2.076 / +0.180 ns, hold
       +0.039 / +0.080 ns at the fast corner.
   * - T2
     - Clock gates, the fixed hclk and SRAM tune chains and a buf_16 above about 0.34 pF cannot be sized out, and
       a split adds about 0.19 ns (slow) and 0.08 ns (fast). A grade key bank behind a split falls from a lead of
       1.010 ns to about 0.82 ns, under its floor of 0.94 ns, and release 1.2's +0.060 ns fast input hold goes to
       about -0.03 ns.
     - High
     - Each configuration budgets its SRAM clock leads (shortest and longest lead, later and earlier taps), a
       late SRAM branch is cured by its tap or its tune buffers, and the grade's lead trim, hclk match and floors
       run again in the ECO stage.
     - The clock check's lead floors; sign-off hold and setup on the macro pins.
     - clock_eco_115: leads 0.635-0.822 to 0.721-1.056 ns (slow), input hold of u_ct_buf +0.057 ns (fast).
       clock_eco_150_closed: key bank leads 1.049-1.098 ns in the clock check (slow, floor 0.94), the error
       buffers 0.950 and 0.971 ns behind their repeaters, fast leads 0.410 ns at least (floor 0.34); hold into
       u_err_buf0 +0.121 ns (fast). Key bank 1's repeater would have cut its lead to 0.918 ns, under the stage's
       floor of 0.96 ns, and the registers gave 0.1 ns back behind one buf_16 at the root. The clock check passed
       the lead floors at both corners, and sign-off's hold and setup on the macro pins passed in both
       configurations. The grade's first clock ECO layout (clock_eco_150) had left one pin open instead.
   * - T3
     - Sign-off's slow extraction gives about 12% more capacitance than the flow's. A pin repaired to 140 ps would
       read about 157 ps at sign-off, and the compact derivative's 125.1 ps about 140 to 158 ps.
     - Medium
     - The ECO aims at 130 ps on the flow's extraction, and the clock check also runs on the views' SPEF,
       sign-off's extraction.
     - Sign-off's slew check with the new constraint; the clock check on both extractions.
     - Flow's extraction at the end of the stage: clock_eco_115 one net over 130 ps (131.3 ps), none over
       150 ps; clock_eco_150_closed one net over 130 ps (131.3 ps), none over 150 ps. On the views' SPEF the
       worst pins read 141.2 ps (115 MHz) and 139.1 ps (150 MHz, a repeater's input whose net read under the
       aim on the flow's extraction); sign-off's slew check with the constraint passed in both sign-off runs.
   * - T4
     - Upsizing needs 8 to 20 more sites and a split 13, with every other cell locked. Moving data cells would
       reroute all their nets, and a reroute count taken from the failing nets alone misses the input net of
       every resized driver.
     - Medium
     - Data cells stay locked, a new or larger cell stays within 10 um along the rows and three rows across of
       its place or is reported, and a trial legalization before the first routed run gives the counts.
     - Sign-off's frozen check with those targets.
     - Trial (cells added, removed, resized, moved, nets routed): 115 MHz 7, 1, 6, 0, 29; 150 MHz 7, 3, 9, 0,
       32. Targets (three rounds the size of the first for added and removed cells, twice its resizes, moves
       only for resized cells, four times its nets): 21, 3, 12, 6, 116 and 21, 9, 18, 9, 128. Sign-off's frozen
       check: 16, 1, 6, 5, 103 and 19, 6, 10, 7, 96, within the targets (clock_eco_115_record,
       clock_eco_150_closed_record). The trial mode was written after the first routed runs of the stage's
       development, so the targets were set from it after those runs, not before them.
   * - T5
     - Release 3.0 is signed off and released, and the plan added the constraint to its modes and hand-off SDC
       under the same name and number, with a margin that T3 puts in doubt.
     - Medium
     - Release 3.0 keeps its configuration, and only the two new configurations read the constraint.
     - ``make signoff`` rebuilding release 3.0 with the hashes of its closure run.
     - Release 3.0's configuration and constraints are unchanged. In closure_3_1_clean the netlists, LEF and
       DEFs of releases 1.1, 1.2, 2.0 and 3.0 equal release 3.0's closure run, and all four passed sign-off
       (SIGNOFF PASS). In the earlier closure_3_1 the derivative's routed DEF had differed in the wiring of one
       data net (_0445_); its route stage gives one of two layouts from the same database
       (compact_route_repeat).

The review also corrected the bound on the port registers' clock arrivals to sign-off's figure for a block with
macros (the larger of 3% of the period and 500 ps from the mean), and asked that the nets from the clock ports,
driven in the constraints by an sg13g2_buf_2, be among the checked pins. The margins table measures the first (runs
clock_eco_115 and clock_eco_150_closed_record: at most 0.134 ns from the mean, and at least 0.366 ns of margin at
the slow corner), and
the clock check traces every clock net from its port.

Review of the decoupling capacitance
------------------------------------

The plan of release 3.2, which puts decap cells into the free sites of the three configurations that a chip
takes, was worked against the ECO stages that can run on those layouts and against the capacitance that fits, in
a review kept apart from the plan (cases D1 and D2). The specification's section Decoupling capacitance states
each fix. The last column gives the result in the decap stage runs and the sign-off runs of run record Decap cells
of release 3.2.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - Both decap cells are CLASS CORE SPACER, so remove_fillers in the timing and clock ECO stages removes all
       of them (about 26,600 in the compact layout and 66,700 at 115 MHz), and the stages' fill step places only
       sg13g2_fill_1 to fill_8. An ECO on a decap layout would end with no decap at all and nothing would report
       it, while the clock ECO's change count, which skipped only masters named like fill, would report every
       decap as a cell removed (the 3.1 clock ECO allowed 3). Locking the decaps is no remedy, since in the
       compact layout they take about 0.318 of the 0.421 mm2 of free area.
     - Medium
     - The decap placement becomes the fill step of every ECO stage on these layouts, with the capacitance
       target checked again, and the change counts treat spacer cells as fill.
     - The decap configurations, which build through the same fill step that the ECO stages call; the
       capacitance check on every layout that ``make signoff`` builds.
     - The three decap configurations build through the fill step that ``flow/eco.tcl`` and
       ``flow/clock_eco.tcl`` now call (run decap_stage), and with ``DECAP_FILL`` off that step gave the released
       layouts again (a development rebuild gave the compact derivative's 09bc9524, the grade's d9834107 and the
       clock ECOs' 8f545776 and c94de798; the closure run of release 3.2 rebuilt all of them). The clock ECO counts
       spacer cells as fill. The capacitance check passed on the three layouts (13.31, 13.13 and 5.26 times) and
       failed on release 3.1's 115 MHz layout, which holds no decaps. The ECO stage of release 3.3, the first on a
       decap layout, places the decaps again through that step (run status_eco).
   * - D2
     - Packed run by run with decap_8 then decap_4, the plates 0.18 um clear of the 176,293 routed Metal1 shapes
       of the compact layout, decaps take 0.318 mm2 (75.5% of the free area). At 35.5 fF per decap_8 and 17.9 fF
       per decap_4 the compact holds about 0.88 nF against 164.5 pF switched per cycle, 5.3 times, not the
       plan's 6 times at 2.9 fF/um2.
     - Low
     - The figures are stated from the models and the packing, the packing uses every site that the spacing
       rules allow, and the capacitance check fails under 5 times.
     - The capacitance check and its figures per configuration in the run record.
     - The stage packs each run for the most sites against the exact spacing table: in the compact layout 17,625
       decap_8 and 13,363 decap_4 cells on 0.321 mm2 (76.2% of the free area), 0.865 nF or 5.26 times 164.5 pF;
       at 115 MHz 82.5% and 2.203 nF (13.31 times); at 150 MHz 81.5% and 2.165 nF (13.13 times), in run
       decap_stage. The AC run gives 35.47 and 17.92 fF at the typical corner. The check fails under 5 times.

Review of the BIST status crossing
----------------------------------

The first mend of release 3.3 compared only BIST_RUNNING and BIST_DONE over two hclk samples, took bist_fail when
BIST_DONE was first shown, and held it while BIST_DONE was shown. It was worked against the register-interface
bench's BIST status test, written apart from the mend from the interface description, with each synchronized bit
delayed on its own within one core period (cases S1 and S2). The specification's section BIST status crossing
states the mend that followed. The last column gives the result in run status_eco.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A run ends with the last read failing in u_err_buf1, and a request (or a core reset) follows 3 to 4 core
       cycles later. In hclk two samples agree on BIST_RUNNING low and BIST_DONE high while the second already
       holds the request's clear of bist_fail, so BIST_DONE is first shown with bist_fail clear, and BIST_RESULT
       reads 0x100 for a failing run.
     - High
     - All nine levels are compared over two samples and taken together, so a view holds only values that the
       core held.
     - The BIST status test, with requests 0 to 4 cycles after the end in half the runs and core resets.
     - The test failed on the first mend in every crossing run and passes on the mend (9 of 9 runs); it fails on
       the unpatched register interface in 9 of 9 (``make status-unit-bad``).
   * - S2
     - A second request during a run gives a second run that starts 5 cycles after the first ends, with
       bist_done high, and its failures set while bist_done is high. Holding bist_fail while BIST_DONE is shown
       keeps them from BIST_RESULT, which the interface description says collects the failures of both runs.
     - Medium
     - bist_fail is not held apart from the other levels. The view takes each new failure once two samples agree.
     - The BIST status test's double requests, in a quarter of its runs.
     - The test failed on the first mend ("end of a second run: STATUS 11 BIST_RESULT 0x146, expected 11 at least
       0x14e") and passes on the mend.

