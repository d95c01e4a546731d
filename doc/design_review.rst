Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and
the plan. Each finding below came with a concrete failing case, and each was fixed in the plan before the RTL
was written. A second reading of the plan against the requirements raised cases C1 to C3, which were settled
in the specification and the reference model. Case C4 came from the reference model's own tests and changed
the reject rule. The clock gating of release 1.1 was reviewed the same way (section Review of the clock gating). The last column gives the result of each covering test in the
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

The clock gating of release 1.1 was reviewed by a reviewer who had no part in it and saw only the requirements,
the specification and the interface description, not the RTL. Each finding came with a failing case worked from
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

