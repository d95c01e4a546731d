mineola-dec specification
=========================

mineola-dec is the decapsulation decoder of a post-quantum hardware security module. It decodes Classic McEliece
ciphertexts of parameter set mceliece348864 with Patterson's algorithm and hands the error vector to the hash
engine. It is one flat block, ``mineola_dec``, in IHP SG13G2 at a 115 MHz core clock, with seven SRAM macros and
about 32,000 standard cells. The key store lies to the west, the hash engine to the east.

A second grade runs the same RTL at 150 MHz in the same outline (section Speed grade of 150 MHz). A compact
derivative, ``mineola_dec_compact``, runs the RTL of release 1.2 at 115 MHz in a die about a fifth smaller
(section Compact derivative). Two clock ECO configurations, ``mineola_dec_clock_eco`` at 115 MHz and
``mineola_dec_150_clock_eco`` at 150 MHz, repair the clock trees of release 1.2 and of the grade on their routed
layouts to hold every tree pin to the clock transition limit (section Clock transition limit).

Every decapsulation takes the same number of core cycles, whatever the ciphertext, to leave no timing side
channel. Ports, registers and their timing are given in the interface description (mineola-dec interface).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Code length n
     - 3,488
   * - Errors t
     - 64
   * - Field
     - GF(2^12), polynomial basis, reduced by x^12 + x^3 + 1
   * - Ciphertext
     - 768 bits (12 beats of 64 bits)
   * - Error vector
     - 3,488 bits (55 beats of 64 bits, the last padded with zeros)
   * - Expanded private key
     - 1,776 words of 64 bits
   * - Horner cells (HORNER_CELLS)
     - 8 (accepted range 6 to 12)
   * - Core clock
     - 115 MHz (8.70 ns)

Note that x is not a primitive element of this field (its order is 45), so log and antilog tables must be
built on another generator, such as x + 1.

Data formats
------------

Bit i of the ciphertext and of the error vector is bit (i mod 64) of beat (i div 64). This is the byte order of
the standard, with byte 0 in bits 7:0 of the first beat.

The expanded private key is written by the key store in the format below. Word w is stored in key bank (w mod 4)
at address (w div 4), so one read at one address of all four banks returns eight consecutive entries.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 1,743
     - Positions 2w (bits 23:0) and 2w+1 (bits 55:32). Each entry holds the support element a (bits 11:0) and
       g(a)^-1 (bits 23:12). Other bits are zero and ignored.
   * - 1,744 to 1,759
     - Goppa polynomial coefficients g_0 to g_63, four per word, coefficient 4k+m of word 1,744+k in bits
       16m+11:16m. g is monic of degree 64, and g_64 = 1 is not stored.
   * - 1,760 to 1,775
     - sqrt(x) mod g, coefficients 0 to 63, packed as g.

Algorithm
---------

The block computes the following steps in a fixed number of cycles, with no early exit. The reference model
(``model/decode.py``) runs exactly these steps, and the RTL matches it bit for bit.

1. Power sums. For j = 0 to 63, s_j is the sum over the 768 ciphertext positions i with c_i = 1 of
   g(a_i)^-1 a_i^j. Only the first 768 positions can be set, because the ciphertext is the syndrome of the
   error vector in systematic form.
2. Conversion to S(x) mod g. S_j = sum over k = j+1 to 64 of g_k s_(k-1-j), for j = 0 to 63. This is the
   triangular Toeplitz product of the power sums with g, and equals the sum of c_i / (x - a_i) mod g.
3. Inversion by 127 division-free steps (divsteps) on reversed polynomials. Four registers of 65
   coefficients hold F = g reversed over degree 64 (F_i = g_(64-i), so F_0 = 1), G = S reversed over degree
   63 (G_i = S_(63-i), G_64 = 0), V = 0 and R = 1, and a signed counter delta = 1. Each step:

   a. If delta > 0 and G_0 is not zero, delta becomes -delta and the pairs (F, G) and (V, R) are swapped.
   b. With f0 = F_0 and g0 = G_0, delta is incremented and
      G_i = f0 G_(i+1) + g0 F_(i+1) for i = 0 to 63, G_64 = 0,
      R_i = f0 R_i + g0 V_i for i = 0 to 64,
      V is shifted up by one coefficient (V_i = V_(i-1), V_0 = 0), dropping V_64.

   Coefficient k of V and R depends only on coefficients up to k, so the 65-coefficient registers lose
   nothing that the result needs. After the last step, c = F_0 and inv_j = V_(64-j) for j = 0 to 63, and
   inv S = c (mod g). c is never zero, since F_0 starts at 1 and a swap brings in only a nonzero G_0.
4. Normalization. T_j = inv_j c^-1 with c^-1 = c^4094, and then x is added (T_1 is incremented). Without this
   step every valid ciphertext is rejected (Design review, finding R1).
5. Square root. With E_k = sqrt(T_2k) and D_k = sqrt(T_(2k+1)) for k = 0 to 31, tau = E + sqrt(x) D mod g,
   where sqrt(a) = a^2048 is linear over GF(2). Then tau^2 = T (mod g).
6. Partial Euclid. 64 divsteps as in step 3, from F = g reversed, G = tau reversed over degree 63, V = 0,
   R = 1 and delta = 1. Then a_i = F_(32-i) and b_i = V_(33-i) for i = 0 to 32.
7. Locator. sigma has 66 coefficients, sigma_2i = a_i^2 and sigma_(2i+1) = b_i^2 for i = 0 to 32.
8. Evaluation. For every position i from 0 to 3,487, e_i = 1 if sigma(a_i) = 0. Each point is evaluated by
   Horner's rule over coefficient pairs, acc = acc a^2 + (sigma_(2k+1) a + sigma_2k) for k = 32 down to 0,
   starting from acc = 0.
9. Weight and degree check. The frame is rejected when the weight of e is not 64, when sigma does not have
   degree exactly 64 (sigma_65 is not zero or sigma_64 is zero), or when the ciphertext frame was malformed.

Degenerate inputs need no special case. A zero syndrome leaves G at zero through every step, so c = 1,
inv = 0 and T = x, and the evaluation runs on whatever sigma follows. The error vector is sent in every case,
and err_reject tells the hash engine to apply implicit rejection. Because sigma = a^2 + x b^2 satisfies
sigma S = sigma' (mod g), a sigma of degree 64 with 64 distinct roots in the support belongs to an error vector
of weight 64 whose syndrome is the ciphertext. The degree check is needed because with fewer than 64 errors
sigma gains a factor x^k (k at least 2). Support element 0, if the support holds it, then becomes a root and
the weight can reach 64.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Ciphertext input (``ct_in``)
     - Takes the ciphertext stream into one half of the 64x64 buffer. Words that a short frame did not write
       read as zero, and beats after the twelfth are taken and dropped.
   * - Key loader (``key_loader``)
     - Takes a key frame and writes it into the four 512x64 key banks.
   * - Key-bank arbiter (``bank_arb``)
     - Serves reads of all four banks at one address, by fixed priority: evaluation, syndrome, key equation.
   * - Syndrome array (``syn_array``)
     - Eight multiply-accumulate cells fold eight positions at a time into the 64 power sums.
   * - Key-equation unit (``keyeq``)
     - Eight field multipliers over four 65-coefficient polynomial registers compute steps 2 to 7.
   * - Evaluation array (``eval_array``)
     - HORNER_CELLS Horner cells evaluate sigma at HORNER_CELLS support elements at a time, from the
       locator store (``loc_store``) at the root of the coefficient tree.
   * - Output stage (``out_stage``)
     - Writes the error bits into one of two 256x16 error buffers, counts the weight and sends the frame.
   * - Control (``dec_ctrl``)
     - Admission, schedule, key-load and BIST interlocks.
   * - SRAM BIST (``sram_bist``)
     - March test of all seven macros through their BIST ports.
   * - Register interface (``reg_if``)
     - AHB-Lite control and status on hclk, with the crossings to the core.

Schedule
--------

A decapsulation passes through the syndrome array, the key-equation unit, the evaluation array and the output
stage, each taking a fixed number of cycles. Each unit starts the cycle its predecessor ends, so the latency
is the same for every frame. Up to three decapsulations are in flight, each in a different unit. The unit times
below were measured by the unit testbenches, and the latency and interval by the top-level testbench, all at
commit 3df7731.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Cycles
   * - Input and start
     - Port register of the TLAST beat, start of the syndrome array
     - 2
   * - Syndrome array
     - 96 batches of 8 positions, 64 power sums each
     - 6,161
   * - Key-equation unit
     - Conversion, 127 divsteps, normalization, square root, 64 divsteps, locator
     - 7,437
   * - Evaluation array
     - ceil(3,488 / HORNER_CELLS) batches of 33 coefficient pairs, plus 15 cycles of fill
     - 14,403 at 8 cells
   * - Output stage
     - 218 buffer reads, 55 beats, the first 9 cycles after the evaluation ends
     - 226
   * - Latency
     - Accepted ct_tlast beat to accepted err_tlast beat, err_tready high
     - 28,229

The latency limit is 36,000 cycles, which leaves 7,771 cycles for stages added later. Every pipeline stage
added to a unit is paid on every decapsulation.

The initiation interval II is the evaluation time plus one cycle of locator hand-off, 14,404 cycles, since the
evaluation array is the busiest unit. The key-equation result of the next frame is ready only after the
evaluation of the previous one has ended, because the syndrome and key-equation times together exceed the
hand-off, so the locator store needs only one copy of sigma. The first beat of a frame can be taken II cycles
after the previous TLAST, so back-to-back 12-beat frames are II + 11 = 14,415 cycles apart. At 8.70 ns that is
about 7,974 decapsulations per second, 4.9% above the 7,600 required.

HORNER_CELLS is 8. Six cells would come closest to the planned 32,000 cells, since each cell costs about 1,400,
but the interval follows the evaluation time. Six cells give about 5,980 and seven about 6,970 decapsulations
per second, both below the required rate, so eight is the smallest count that meets it. The first full
synthesis put the block at 34,435 cells with eight (run record First full synthesis and the number of Horner
cells).

An error buffer is reused by every second frame. Its frame must have sent its last beat before the frame after
next is admitted. With back-to-back frames that admission comes 2 II + 11 = 28,819 cycles after the first
frame's TLAST, against a latency of 28,229, so the condition costs nothing. Stages added to the syndrome array
or the key-equation unit eat this margin of about 590 cycles before they cost throughput.

Admission and interlocks
------------------------

Admission is a slot reservation. A ciphertext frame is admitted at its first beat only when the key is valid,
no key frame or BIST is waiting, at least II cycles have passed since the previous TLAST, and the error buffer
that the frame will fill has been sent. The rest of the frame is taken as it comes, and the fixed schedule
starts on the TLAST beat, whichever beat that is. A frame whose TLAST comes before or after beat 12 is
malformed. It is padded with zero words or truncated, decoded at the same latency as any other frame, and
rejected.

Key loading, BIST and decapsulation share one interlock. A key frame is written only while no ciphertext frame
is in flight, which includes a frame that is only partly received, and a BIST runs only with the block drained.
A key frame that has started finishes before a BIST, and a pending BIST goes before a key frame that has not
started. Key validity is cleared when a key frame is offered and when a BIST starts, and it returns only after a
key frame of exactly 1,776 beats. The BIST keeps A_MEN and A_BIST_MEN low for a cycle on each side of every
change of A_BIST_EN.

The rules as seen at the ports, with their cycle counts, are given in the interface description (mineola-dec
interface, sections Admission, Key frames and SRAM BIST).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - u_key_bank0 to u_key_bank3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Expanded private key, 444 words each
   * - u_ct_buf
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Ciphertext double buffer, words 0 to 11 and 32 to 43
   * - u_err_buf0, u_err_buf1
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - Error vector ping-pong, 218 words each

Each macro sits in a wrapper that captures its read data in a register at the macro's pins, with no logic in
between, because the clock-to-output times are 6.4 ns (512x64), 5.2 ns (64x64) and 5.0 ns (256x16) at the slow
corner. The capture register is clocked only in the cycle after a read, through a clock gate of the
wrapper, since the macro's output changes only then. All macro inputs come straight from registers. A_DLY is tied high, and A_BIST_CLK takes core_clk.
On the 512x64 and 64x64 macros the hold times of A_DIN and A_BM (1.05 ns slow, 0.41 ns fast) exceed that of
A_ADDR (0.85 ns), so the clock lead of the macros and any hold buffers are sized from the data and mask pins. On
the 256x16 error buffers A_ADDR holds longest (0.86 ns slow, 0.32 ns fast), and their floor comes from it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - core_clk
     - 8.70 ns
     - 0.26 ns, 0.05 ns
     - everything but the register interface
   * - hclk
     - 20.0 ns
     - 0.6 ns, 0.05 ns
     - AHB-Lite registers and irq, asynchronous to core_clk

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold also at the fast
corner (1.32 V, -40 C). The kit's fast views of the SRAM macros are characterized at 1.32 V and -55 C, and
those are the views used at the fast corner.

core_rst_n is asserted asynchronously and released through a two-flop reset synchronizer. hresetn is released
synchronously to hclk by the fabric, as AHB requires, and the register interface uses it directly, with
recovery and removal timed against hclk. A reset of one domain alone leaves the other running. Counters and
sticky status bits live in the core domain and are read and cleared over four-phase request and acknowledge
handshakes, idle low on both sides after either reset. Static control levels cross through two-flop
synchronizers, and the BIST's levels, which change together, are taken in hclk as a whole (section BIST status
crossing). Every synchronizer, clock gate and SRAM sits behind a wrapper module, except the clock gates
that synthesis infers for shared register enables (section Clock gating). What a reset of each domain
does alone, and each reset's minimum length, are given in the interface description (mineola-dec interface,
section Resets).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - func
     - core_clk 8.70 ns, hclk 20.0 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - core_clk and hclk 40.0 ns (25 MHz)
     - scan_en = 1, test_mode = 1

Eight scan chains are stitched by location after the first global placement. A chain stays in one clock domain
or changes domain once through a lockup latch. Every clock gate takes scan_en on its test-enable pin (release
1.1 gave it scan_en or test_mode), and in test_mode the reset synchronizer passes the reset port through.

Scan capture is not a timed mode of this block, whose timed modes are the two in the table. In capture the
tester holds test_mode high for the whole test and runs both clocks at the shift period. It brings scan_en low
at least half a shift period (20 ns) before the capture edge, and raises it again no sooner than 10 ns after
that edge. scan_en reaches the last clock gate or scan flop 8.9 ns after the port at the slow corner (ECO layout
of release 1.2), so it has settled before the edge at which they sample it. Neither timed mode has to time its
change, since func holds it at 0 and shift at 1. The capture edge itself loads each flop from the functional
logic at 25 MHz, a quarter of the core clock's rate.

Clock trees
-----------

Each clock gets its own tree, with at most 8 sinks on a buffer, the fanout limit of the library. The SRAM clock
pins are taken off the register tree and fed from a buffer of their own on the tree net that arrives about
0.8 ns ahead of the registers at the slow corner. The lead covers the macros' input hold of A_DIN and A_BM
(1.05 ns slow, 0.41 ns fast) less a register's clock-to-output, and it adds to the time left for the read data
after the macros' clock-to-output.

In shift mode the tester drives both clocks in phase, so the paths between core_clk and hclk registers have
hold checks there. A buffer chain at the root of the hclk tree brings its mean insertion delay to that of the
core registers, and hold is repaired in the func and shift modes together. In the closure run of release 1.1
the mean arrivals of the hclk and core_clk registers lie within 0.049 ns of each other at every corner.

Speed grade of 150 MHz
----------------------

A second grade, ``mineola_dec_150`` (release 2.0), implements the RTL of release 1.2 with core_clk at 6.667 ns
(150 MHz), for parts that need at least 10,000 decapsulations per second. Everything else in this specification
holds for it unchanged: hclk at 20.0 ns, shift at 40.0 ns with eight chains, the uncertainties, the port budgets
in nanoseconds (they are the neighbours' delays, which do not shrink with the period), the cycle counts, and the
outline, pins, macro placement and power grid of release 1.2, so that the chip takes either grade with one LEF.
The bound on the crossings and on core_rst_n is one core period, 6.667 ns. The constraints read the period from
``CORE_PERIOD``; the flow settings in which the grade differs stand in ``flow/grade_150.tcl``, by stage.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - func
     - core_clk 6.667 ns, hclk 20.0 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - core_clk and hclk 40.0 ns (25 MHz)
     - scan_en = 1, test_mode = 1

The key banks' read path binds the grade. At the slow corner, with the SRAM clock pin and the capture register's
clock pin at the same time, the read is short by 0.69 ns:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term (slow corner, 1.08 V, 125 C)
     - ns
   * - core_clk period
     - +6.667
   * - setup uncertainty
     - -0.26
   * - RM_IHPSG13_1P_512x64 A_CLK to A_DOUT, 6.44 ns at the capture register's load, derated late by 5 %
     - -6.76
   * - setup of the capture register (sg13g2_sdfrbpq_1, D)
     - -0.34
   * - left, with no lead
     - -0.69

The SRAM clock lead L is the time by which an SRAM clock pin leads the mean arrival of the core registers'
clock pins at the slow corner, both taken late with the 5 % derate, as sign-off times them. The capture
registers sit near that mean, and the early derate on their clock path takes back about 5 % of what the lead
gives, so the read's slack is about 0.95 L - 0.69 ns. The flow's extraction and sign-off's differ by up to
0.15 ns on this path, and the lead is trimmed to within 0.05 ns of its aim (below), so m = 0.2 ns is kept for
both, and L >= (0.69 + 0.2) / 0.95 = 0.94 ns. The grade aims at 1.1 ns and stops below 0.99 ns (release 1.2
and the 115 MHz releases keep 0.8 ns).

The register tree branches late, so the tree nets that could feed an SRAM lie 0.23 to 0.37 ns apart, and the
placement's estimate of the long SRAM branches differs from the routed wires by up to 0.26 ns. The lead is
therefore built in two steps, both by query:

#. The clock tree stage takes each SRAM's tap as the latest tree net that arrives early enough for the aim, less
   the SRAM buffer's delay of 0.3 ns (measured on release 1.2, where a long wire reaches the buffer from its
   tap), and places the SRAM's own buffer 20 um from its pins. The lead can then only come out too long.
#. The ECO stage times the extracted layout and adds sg13g2_buf_2 delay buffers behind each SRAM buffer until
   its lead is at most 0.05 ns above the aim, and at the hclk root until the hclk registers' mean is within
   0.05 ns of the core registers'. It stops if a lead is under 0.99 ns.

The settings are ``SRAM_CLOCK_LEAD``, ``SRAM_CLOCK_TAP`` and ``SRAM_CLOCK_BUFFER_DELAY`` of the clock tree stage,
and ``CLOCK_TUNE``, ``SRAM_CLOCK_LEAD`` and ``SRAM_CLOCK_LEAD_MIN`` of the ECO stage, in ``flow/grade_150.tcl``.
Without derates, as the clock check measures it, 0.99 ns is 0.94 ns, the floor of that check for the key banks.

What the lead costs, and where it is checked:

* Paths into the macros (address, data, mask and enables, from registers beside them) lose L. Release 1.2 at
  6.667 ns kept +2.118 ns on them with its lead of 0.8 ns, so up to about 2.8 ns of lead would still meet
  setup. Sign-off setup at the slow corner, on every macro pin.
* Hold of the macros' inputs gains L. The largest input hold of each macro sets the floor: A_DIN and A_BM on
  the 512x64 and 64x64 macros (1.05 ns slow, 0.41 ns fast), and A_ADDR on the 256x16 error buffers (0.86 ns
  slow, 0.32 ns fast at this layout's slews). Less a scan flop's clock-to-output at a light load (0.39 and
  0.17 ns) and with 0.1 ns of margin, a lead above 0.76 ns (slow) and 0.34 ns (fast) meets them all. Sign-off
  hold at both corners on every macro pin, and the clock check's floor of 0.34 ns at the fast corner.
* Hold at the capture registers after the macros loses L: the read data changes after the macros' shortest
  clock-to-output. Release 1.2 kept +1.42 ns there at the fast corner (error buffers), and the longer lead
  takes about 0.3 ns of it. Sign-off hold at both corners.
* Port registers stay on the register tree, so their clock-pin skew is not changed by the lead. Sign-off's
  port skew figure.
* Shift mode uses the same tree at 40 ns; the lead shifts setup and hold of the macros' pins by the same amount
  as in func mode. Sign-off setup and hold in shift mode at both corners.

A two-cycle read of the key banks is not the fallback. On an evaluation start the array issues key reads in
consecutive cycles, and the bank arbiter regrants a read that lost a collision in the next cycle, so a read
launched at one edge is followed by another at the next, and with all four banks on one address A_DOUT changes
2.2 ns after that edge at the fast corner, before a two-cycle capture. It would need an idle cycle after every
grant, proven formally, and longer return pipelines counted in the latency and the interval. The Horner loop
stays in one cycle.

At 6.667 ns the decapsulation interval of 14,415 cycles gives 10,405 per second (at least 10,000 are needed,
which allows an interval of up to 14,999 cycles), and the latency stays 28,229 cycles with no spread. The power
budget stays at 40 mW on the workload run at 6.667 ns.

The grade's timing rests on the kit's Liberty views of the cells and of the SRAM macros, which are abstracts
with no paths inside the macros, and whose fast SRAM views are at -55 C against the cells' -40 C. Its power and
IR drop rest on the typical corner alone and on a workload simulated without cell delays, and its IR drop also
on a modelled chip grid (section Power grid).

Compact derivative
------------------

A third implementation, ``mineola_dec_compact`` (release 3.0), is meant for chips that are short of area. It
implements the RTL of release 1.2 (``rtl/`` with the patches of ``eco/``) with the clocks, modes, ports, macros
and targets of the 115 MHz block, in a die of at most 2,200,000 um2. Its outline is sized for a starting
utilization of 65% instead of 52%, which the floorplan check holds together with the placement density. The
settings in which the derivative differs stand in ``flow/compact.tcl``, by stage of the flow.

The sizes are derived from the derivative's own synthesized netlist and the macros' LEF sizes, and the other
figures are those of the layout of run compact_signoff, beside those of release 1.2. The synthesized cells take
0.637 mm2 and the macros 0.707 mm2, 1.344 mm2 together, which at 65% need a core of 2.068 mm2. The largest core
of aspect 0.5 whose die meets the goal with the same margins has 271 rows and 4,268 sites (2,048.64 x
1,024.38 um, a die of 2.192 mm2) and would start at 64.0%, since 272 rows give a die of 2.208 mm2. The 65% is
therefore a choice of this specification, not a bound of the goal.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Size
     - Value
     - Derivation
   * - Core
     - 2,033.28 x 1,016.82 um, 2.067 mm2
     - 1.344 mm2 at 65%, aspect 0.5, 269 rows of 3.78 um and 4,236 sites of 0.48 um, the width rounded down so
       that the utilization stays at 65.0%
   * - Die
     - 2,063.65 x 1,046.95 um, 2.161 mm2
     - Core corner at 15.36, 15.12 um (15 um rounded up to the site and row grids), and at least 15 um beyond
       the core on the other sides. The die is 20.9% smaller than release 1.2's 2.733 mm2.
   * - Key bank rows
     - South row 15.12 to 206.46 um, north row 840.42 to 1,031.76 um
     - As in release 1.2, whose north row lies at 968.94 to 1,160.28 um
   * - Band between the bank rows
     - 633.96 um (release 1.2 762.48 um)
     - Core height less two bank heights, rounded to rows
   * - Ciphertext buffer
     - 160.32 to 944.80 um by 490.98 to 555.34 um, unrotated (R0), pins facing south
     - Centred in the band, 100 um east of the start of the bank rows
   * - Ciphertext buffer channels
     - 285.1 um north, 284.5 um south, 145.0 um west (release 1.2 349.3, 348.8 and 44.6 um)
     - The west channel holds 135 um of rows outside the halo, against 35 um in release 1.2
   * - Error buffers
     - 90.4 um apart, 40.2 um from the east core edge
     - As in release 1.2, centred on the band's middle line
   * - East area beside the bank rows
     - 389.6 um wide (release 1.2 648.8 um)
     - From the east end of the bank rows (1,659.04 um) to the core edge
   * - Free area for cells
     - 1.276 mm2 (release 1.2 1.834 mm2)
     - Core less the macros, their 10 um halos within the core and the blocked 30 um slot between the banks of
       each row

The standard cells (fill cells excluded) take about the same area in both layouts and fill this share of the
free area:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Point of the flow
     - Release 1.2
     - Compact derivative
   * - Floorplan, scan flops in
     - 0.768 mm2, 41.8%
     - 0.767 mm2, 60.1%
   * - After placement
     - 0.813 mm2, 44.3%
     - 0.811 mm2, 63.5%
   * - After the clock tree
     - 0.837 mm2, 45.6%
     - 0.836 mm2, 65.5%
   * - Routed
     - 0.842 mm2, 45.9%
     - 0.841 mm2, 65.9%

The flow's placement density of 0.62 lies below the derivative's average and would leave the placer no room to
spread a crowded region, so the derivative places at 0.76 (``PLACE_DENSITY``). The floorplan check accepts
cells and macros up to 77% of the core (``UTILIZATION_MAX``, 65% in the 115 MHz releases), and they fill 71.3%
at the floorplan, 74.7% after the clock tree and 74.9% routed. A global route right after the first global placement
(``PLACE_GLOBAL_ROUTE``) judges the floorplan by its overflow and congestion map before any detailed routing.
Since the goal fixes the outline, relief for a crowded region must come from the halos, the channels and cell
padding (``PLACE_PADDING``). The chosen floorplan overflowed by 34 tracks after the first placement and by 40
after the clock tree (release 1.2 24), and every detailed route ended clean, so no cell is padded. The timing ECO
stage runs up to four repair rounds instead of three, since each round reroutes a few nets into and over the
macros, and it may end with repairs still going on while no slew, load or fanout limit is broken
(``ECO_ROUNDS_MARGIN_ONLY``). Its repairs keep 40% of each slew limit in hand instead of 20%, since the scan
enable's inverter tree read 25% slower at sign-off than in the flow's nominal extraction.

The floorplan keeps release 1.2's arrangement and offsets, tightened to the smaller core (section Floorplan),
with one change. The ciphertext buffer starts 100 um east of the bank rows (``CT_BUF_WEST_SHIFT``), which widens
the west channel for the input streams that enter from the west pins around its west end. Without the shift the
first global route overflowed by 205 tracks, most of them at the buffer's two ends. Its pins face south as in
release 1.2. Turned to face north (``CT_BUF_ORIENT``), it routed as well, but its clock tree needed far more
repair to meet the slew limit (run record Layouts of the compact derivative).

The floorplan fixes only the macros, pins and blockages, and the placer chose the unit positions. In run
compact_signoff it put the key-equation unit across the band north of the buffer under banks 0 and 1, with the
locator store east of it, the syndrome array south of the buffer facing banks 2 and 3, and the Horner cells at
the east end beside bank 3 and under the error buffers. The cells of the syndrome array, the Horner cells and
the key-equation unit average 906, 333 um, 1,745, 293 um and 784, 629 um after placement, against 749, 377 um,
695, 811 um and 1,568, 479 um in release 1.2, whose Horner cells lie north of the buffer and whose key-equation
unit takes the east half.

Release 1.2's Horner cells take the entries of banks 2 and 3 across the ciphertext buffer. The derivative's lie
east of its east end (944.80 um), so none of their entries pass it. The syndrome array still takes the entries
of banks 0 and 1 and the buffer's read data past the buffer, around its ends or over it on Metal5 and
TopMetal1, because the buffer blocks Metal1 to Metal4.

Each edge keeps release 1.2's ports in release 1.2's order, with the same pin shapes and layers. Each pin is
mapped linearly from its region in release 1.2's floorplan (the band on the west and east edges, the stretch
east of the bank rows on the north and south edges) onto the same region of the derivative, snapped to the track
grid and kept at least release 1.2's smallest pitch apart (0.84 um west and east, 0.96 um north and south). The
chip takes the derivative through its own LEF.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Edge
     - Pins
     - Release 1.2 (um)
     - Compact derivative (um)
   * - West
     - 136
     - 365.82 to 692.58
     - 338.94 to 619.92
   * - East
     - 68
     - 427.98 to 734.58
     - 390.60 to 645.54
   * - North, south
     - 89, 27
     - 1,669.92 to 2,292.00
     - 1,669.44 to 2,033.28

The grid keeps the layers, widths and Metal5 pitch of section Power grid. The grid script derives the TopMetal1
pitch again for the narrower core, whose 2,001.28 um between the outer pairs is split into 20 steps of
100.06 um, so each net has 21 TopMetal1 straps instead of 24, each taking 4.3 mA of the net's 90 mA. Sign-off
feeds the grid where these straps cross three west-to-east lines at y = 140, 440 and 740 um, 63 points a net,
since the 115 MHz block's line at 1,040 um lies above this core. ``scripts/power_sources.py`` writes the points
from the floorplan into ``signoff/mineola_dec_compact.sources.toml``.

Hold into every address, data, mask and enable pin of the macros is budgeted at the fast corner from the
derivative's own clock tree, and met by the SRAM clock lead or by hold buffers in the strips along the macros'
pin edges. The derivative keeps release 1.2's lead of 0.8 ns as the aim, and its tree gives leads of 0.657 to
0.816 ns at the slow corner and 0.282 to 0.360 ns at the fast one. The hold repairs of the clock tree and routing
stages make up the rest.

Every pin of the clock tree, buffers and clock gates included, stays within 150 ps of slew at the slow and fast
corners in func and shift mode, which the clock check holds with ``CLOCK_TREE_SLEW``. The tree as built left the
trunk from the core_clk port, the inputs of some clock gates, leaf buffers and SRAM clock buffers at up to 245 ps.
Once the whole tree is in, the clock tree stage therefore gives each clock net whose estimated slew exceeds
110 ps (``CLOCK_SLEW_TARGET``) the next larger buffer or inverter as its driver, and a buffer beside each clock
gate whose net is slow, since the gate comes in one size. The routed wires give up to 35 ps more than the
estimates. In run compact_signoff the worst tree pin reads 125.1 ps at the slow corner and 81.7 ps at the fast
one, the core_clk registers are 1.589 to 1.941 ns behind the port at the slow corner, and hclk's registers are
0.115 ns later than core_clk's on average.

Clock transition limit
----------------------

The clock transition limit keeps every pin of a clock tree within 150 ps of transition at the slow and fast
corners, in func and in shift mode, in the configurations that the table below names. The pins of a tree are those
of every net that its clock reaches from the port through buffers, inverters and clock gates: the net from the
clock port (driven in the constraints by an sg13g2_buf_2), the tree buffers and inverters, the clock gates, the
SRAM clock buffers and their tune buffers, the hclk delay chain, and the register and macro clock pins.

The figure is sign-off's, which holds only the register clock pins to 150 ps, and only at the typical corner. This
specification extends it to every pin of the tree at every corner and mode, because a slow edge inside the tree
adds delay and spread to the stage behind it, and the skew and SRAM clock leads of section Clock trees rest on
those delays. The slow corner binds, since the fast corner gives about two thirds of its slew.

Sign-off reads the limit on its own extraction, whose slow corner carries 12% more capacitance than the flow's
nominal one (mineola-dec integration, section Parasitics at each corner). A clock net's slew grows about in
proportion to its load, so 150 ps at sign-off allows about 150 / 1.12 = 134 ps on the flow's extraction. The clock
ECOs therefore aim at 130 ps there, and the clock check measures both extractions (Design review, case T3).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Configuration
     - How the limit is held
   * - ``mineola_dec_clock_eco``, ``mineola_dec_150_clock_eco`` (release 3.1)
     - By the constraint, and by the clock check on both extractions at both corners in both modes
   * - ``mineola_dec_compact`` (release 3.0)
     - By its clock check on the flow's extraction, without the constraint
   * - ``mineola_dec``, ``mineola_dec_eco``, ``mineola_dec_150`` (releases 1.1, 1.2 and 2.0)
     - Not held, and their constraints stay as released. At the slow corner 23 tree pins of releases 1.1 and 1.2
       exceed 150 ps (worst 227.9 ps at sram_clock_buffer_0/A), and 35 of the grade's (worst 448.5 ps at
       clkbuf_leaf_60_core_clk/A).

The constraint is ``set_max_transition 0.150 -clock_path`` on core_clk and hclk, in
``constraints/clock_transition.sdc``, which the two clock ECO configurations read after each mode's own file, so
their hand-off SDC carries it. Data pins keep the kit's limits.

The clock ECOs change the routed databases of release 1.2 (its ECO layout) and of release 2.0, so that the chip
keeps release 1.2's abstract. Sign-off's frozen check holds the ports, pins, pin order, outline and logic to the
start, and data cells keep their places. The stage (``flow/clock_eco.tcl``) repeats these steps up to eight times:

#. It measures the routed layout as the clock check does, at the slow corner in func mode without derates, in a
   session that loads that corner alone. With both corners and both modes loaded, the timer puts registers behind
   clock gates up to 0.3 ns later (key bank 2 of the grade led by 1.034 ns there and by 0.809 ns in the clock
   check), so the stage's own arrivals serve only to estimate changes, corrected by the offset of each round.
#. It tunes the SRAM clock leads and the hclk match with tune buffers. A lead under its floor loses a tune buffer,
   or, with none, its SRAM clock buffer moves to an earlier tap.
#. For each net over the aim, root first, it tries a larger driver (buf_1 to buf_16, inv_1 to inv_16), copies of
   the driver beside it that share its loads in two to four groups by place, a buffer that takes all the loads of
   a clock gate or of a fixed delay or tune cell, and a move of up to eight of the farthest loads to a nearby net
   of the same clock and parity that arrives within 0.1 ns of the old driver (within its budget for an SRAM clock
   buffer). Where the settings allow it, a wire of over 300 um with one load may take a repeater (buf_4, buf_8 or
   buf_16) at 0.5, 0.4 or 0.6 of the way from its driver, tried after the driver's larger sizes. Each candidate is
   judged at both corners on placement estimates scaled by the net's ratio of extracted to estimated slew (0.7 to
   1.25), with the shift of arrival at every register and macro clock pin behind it. A driver whose loads become
   more than 0.04 ns early on average gets a delay cell at its own input. The first candidate that meets the aim
   and finds room is taken.
#. A repeater delays the macro behind it, and may not put that macro's lead under its floor. Where the settings
   allow it, the registers give the lead back instead: the branches of the core_clk root net (the output of the
   cell behind the port) that clock no macro are split off behind one buffer beside the root's driver, buf_16 to
   buf_1, the one with the least delay that brings the lead over its floor with its net under the aim and room to
   stand. Every register then clocks later by that buffer's delay, every macro's lead grows by as much, and the
   clock tuning, which runs again after the repairs, trims the leads that end over their aim and matches hclk to
   the later registers.
#. A new or larger cell is legalized with every other cell locked, within 10 um along the rows and three rows
   (11.34 um) across of its old place, or of its driver's. A cell with no room there is reported and dropped.
#. The nets on the pins of every changed cell are routed again, with antenna repair, and extracted.

The stage fails on any pin over 150 ps that its settings do not list as open (``CLOCK_ECO_OPEN``), and on a lead
or an hclk match out of bounds. Sizing a driver up makes its loads up to 0.31 ns earlier at the slow corner and
0.12 ns at the fast one, and a split makes them about 0.19 and 0.08 ns later (Design review, cases T1 and T2),
which is more than the margins that they touch. Each configuration therefore budgets its SRAM clock leads, as the
clock check reads them (slow corner, no derates), in its settings file:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Budget
     - 115 MHz (``flow/clock_eco_115.tcl``)
     - 150 MHz (``flow/clock_eco_150.tcl``)
   * - Shortest lead
     - 0.02 ns under the start's, because hold into the macros at the fast corner is release 1.2's thinnest margin
       (+0.060 ns into u_ct_buf)
     - 0.96 ns for the key banks (the clock check's floor of 0.94 ns and 0.02 ns), 0.82 ns for the others, whose
       fast floor of 0.34 ns goes with about 0.78 ns at the slow corner
   * - Longest lead
     - 1.05 ns, since a longer lead costs only the macros' input setup, which keeps more than 3.9 ns
       (run clock_eco_115)
     - 1.10 ns, the aim of 1.05 ns (1.1 ns with derates, section Speed grade of 150 MHz) and its tolerance
   * - Later tap for an SRAM clock buffer
     - 0.02 ns for the key banks, within their fast input hold of +0.070 ns
     - 0.35 ns for the error buffers, which need only their fast floor
   * - Earlier tap
     - 0.25 ns for every macro
     - 0.3 ns for every macro
   * - hclk registers' mean
     - within 0.05 ns of the core registers'
     - within 0.05 ns of the core registers'
   * - Repeaters, and the lead given back by the registers
     - neither
     - both, since key bank 1's clock wire runs about 1 mm from the root's copies and no other remedy holds both
       its slew and its lead (run record Clock ECO of release 3.1 at 150 MHz)

The port registers get no budget in the stage. Their distance from the clock's mean, and every margin that the
ECOs touch, are compared before and after on sign-off's extraction (Own checks, section Clock ECO configurations).

Clock gating
------------

Power is judged at the typical corner on the sustained workload run of the top-level testbench, with a goal
of at most 40 mW. In release 1.0 the flip-flops took 31.7 of 46.2 mW, almost all of it on their clock pins,
and the clock tree 11.0 mW, while most units work only in their phase of the schedule (run record Power of
release 1.0). Every register group is therefore clocked only in the cycles in which it loads, and release 1.1
draws 27.2 mW on the same run (run record Power reduction of release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Clock runs
   * - Syndrome cells and accumulators, Horner cells, BIST
     - While the unit works on a frame or runs the March test. The BIST request, its pending flag, bist_done and
       bist_fail live in the control unit and the register interface on the free clock.
   * - Key-equation rings F and V
     - While the unit runs
   * - Key-equation ring R and its two stages
     - While the unit runs, except the 16 conversion passes. R is written with its 1 in the load pass that opens
       every run, holds it through the conversion without being read, and its loop of 31 slots and two stages
       is exactly one pass, so it resumes where the turning ring would be.
   * - Key-equation ring G and its sums
     - While the unit runs, except the scaling pass, where G holds zeros
   * - Key-equation pass constants, selects and beat tokens
     - At the pass boundary, and for a token while the beat passes through its group of eight
   * - Key-equation captured values (stage terms, delta, constants)
     - In their capture windows
   * - Locator store
     - The store, in the one cycle per frame that writes sigma into it. The read token, while the evaluation runs,
       and it is set to its start position by that write.
   * - SRAM capture registers
     - In the cycle after a read on the functional or the BIST port
   * - Input data registers of both streams (tdata)
     - With an accepted beat. The valid and last flags of the port registers stay on the free clock, because the
       control reads them while ready is low.
   * - Write data of the ciphertext buffer and the key banks
     - With the write
   * - Output stage
     - The read pipeline while a frame is read, the output registers when they are free (err_tvalid low or the
       beat taken) and a word is waiting in the staging register
   * - Other registers with an enable shared by four bits or more
     - With their enable, through a gate that synthesis infers

The locator store keeps sigma's 33 coefficient pairs in place and reads one pair per cycle through an and-or
tree selected by a one-hot token, one copy of the token for each 12-bit half, so that each token bit drives 13
loads. It gives the same pairs in the same cycles as the ring of release 1.0, which turned every cycle.

Every gate is the kit's sg13g2_slgcp_1. Its enable comes from a register or from short logic timed like any
data path, and arrives before the rising edge at the gate, which sits earlier in the tree than its registers.
Every gate that the RTL places in the core domain is also open while the synchronized core reset is asserted,
so that the reset reaches the registers behind it at a clock edge too. In a simulation whose reset starts low,
an asynchronous reset has no edge, and registers behind a closed gate would keep their random start values. The
gates that synthesis infers take their enables as written, in both clock domains, and the hclk domain has no
gate of the RTL. The test enable of every gate is scan_en, so scan shift clocks every flop, and in a capture
cycle each gate follows its own enable, which scan then tests together with the gate's latch. Synthesis ties the
test enable of the gates that it infers low, and the scan step of the layout connects it to that of the RTL's
gates.

In release 1.1 the test enable was scan_en or test_mode, which opened every gate in capture as well as in
shift. Scan then tested neither the enables nor the latches of the gates in front of 95% of the flops, and
those registers loaded in capture where release 1.0 held them. Release 1.2 changes this as an ECO on the
routed layout of release 1.1 (run record ECO of release 1.2). The ports behave cycle for cycle as in release
1.0, with scan_en and test_mode low.

Broadcasts
----------

Every Horner cycle sends a 24-bit coefficient pair and the phase controls to all Horner cells, and every divstep
sends f0 and g0 to the eight multipliers. Both go through a register tree. The root register feeds one
registered copy per cell or multiplier, and each copy feeds only its own cell. With 8 to 12 cells, no register
drives more than 16 loads, counted through buffers. The tree levels are fixed stages of the schedule. The loop
of each iteration is one field multiply and add (about 3 ns at the slow corner against 8.70 ns less 0.26 ns of
uncertainty). The rest of the iteration is moved into feed-forward stages. This is the stage balancing that
"Hardware Implementation of the Loop Unrolled Hash Function" (section III) and the SHA-1 pipeline paper whose
stages carry the round's critical delay divided by the number of iterations (section 3) apply to an unrolled
hash round: the loop-carried part of the round is kept to the shortest path, and everything that does not
depend on the previous iteration is computed a stage ahead.

Floorplan
---------

The die is a rectangle near 2:1, long axis west to east, sized so that cells and macros fill 52% of the core at
the synthesis of release 1.0. Release 1.1 keeps that outline, and its netlist fills 51.2% of the core.
The macros take 0.71 mm2 (four banks of 784.48 x 191.34 um, the ciphertext buffer of
784.48 x 64.36 um and two error buffers of 236.8 x 118.78 um).

The four key banks stand in two rows of two. Banks 0 and 1 lie along the north edge with their pins facing
south, and banks 2 and 3 along the south edge, mirrored, with their pins facing north. Both rows start 60 um
inside the west edge. The band between them holds the logic, with the bank capture registers and the Horner
cells under the pin edge of their bank. The ciphertext buffer lies flat across the west part of the band,
midway between the rows, with its pins on its south edge. Turned, it would be taller than the band (Design
review, finding R8). The Horner cells and the syndrome array share the west part of the band with it, and the
key-equation unit and the locator store with the root of the coefficient tree take the east part. The two error buffers lie flat at the east end of
the band near the error stream's pins, one above the other with their pin edges facing each other across the
output stage. The register interface sits in the north-east corner beside the bank rows.

Every macro keeps an unrotated orientation (R0, MX, MY or R180), so that its Metal4 supply strips run north to
south and the Metal5 straps cross them (Design review, finding R9). Cells keep 10 um from every macro, rows
narrower than 20 um are removed, and the 30 um slot between the two banks of a row is blocked.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - key and ciphertext streams, core_clk, core_rst_n
   * - East
     - error stream, err_reject
   * - North
     - AHB-Lite, irq, hclk, hresetn
   * - South
     - scan and SRAM BIST

.. figure:: placement.png
   :width: 100%

   Placed cells of the final layout by unit, with the SRAM macros, their pin edges and the port groups.

The placement picture is generated by ``scripts/unit_png`` (``make floorplan-picture``) from the final layout of
release 1.1. Data enters at the west edge, where the input streams sit around the west end of the ciphertext
buffer, and moves east through the band. The read registers line the pin edge of each key bank, and each
capture register sits at its macro's output pin. The eight Horner cells of the evaluation array (6,071 cells)
fill the west half of the band north of the ciphertext buffer, under banks 0 and 1, and the syndrome array
(4,561 cells) fills it south of the buffer, facing banks 2 and 3. The key-equation unit (9,706 cells) takes the
east half of the band and the area beside bank 3, with the locator store (1,650 cells) spread through its
north and east parts. The output stage (706 cells) lies around the two error buffers next to the error stream's
pins, and the register interface sits in the north-east corner under the AHB-Lite pins. The floorplan fixes
only the macros, pins and blockages, and the placer chose the unit positions. The BIST logic is spread across
the middle of the band, near the macros it drives.

The west and east pins are spread along the band between the bank rows. The north and south pins lie east of
the bank rows, over the register interface and the scan and BIST logic. Pin positions and layers are given in
the integration notes (mineola-dec integration, section Outline and pins).

Derived sizes and margins
~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes below were derived from the synthesized netlist of release 1.0 and the macros' LEF sizes. The
outline was frozen with that RTL at commit e70b3ed, and the floorplan script now gives it as fixed figures, so
that release 1.1 keeps the macros, pins and grid in place. The other figures are those of the layout of commit
3ebd89f, the layout of release 1.0.

The synthesized cells take 0.660 mm2 and the macros 0.707 mm2, 1.367 mm2 together. At 52% they need a core of
2.629 mm2, which at an aspect ratio of 0.5 is 2,293.0 x 1,146.5 um. A margin of 15 um on each side gives the die
of 2,323.0 x 1,176.5 um (2.733 mm2). The core is then snapped inward to the 0.48 um site and the 3.78 um row,
which leaves 2.626 mm2 and a utilization of 52.1%.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Size
     - Value
     - Derivation
   * - Core
     - 2,292.48 x 1,145.34 um, 2.626 mm2
     - 1.367 mm2 of synthesized cells and macros at 52%, aspect 0.5, rounded to the 0.48 um site and the
       3.78 um row
   * - Die
     - 2,323.0 x 1,176.5 um, 2.733 mm2
     - Core before snapping with a 15 um margin on each side
   * - Key bank rows
     - South row 15.12 to 206.46 um, north row 968.94 to 1,160.28 um
     - North row as high as the core's rows allow, south row on the core's lower edge
   * - Band between the bank rows
     - 762.48 um
     - Core height less two bank heights, rounded to rows. The turned ciphertext buffer (784.48 um) would not
       fit.
   * - Ciphertext buffer channels
     - 348.8 um south, 349.3 um north, 44.6 um west
     - Buffer centred in the band. The floorplan script stops below 40 um plus the 10 um halo.
   * - Error buffers
     - 90.4 um apart, 40.2 um from the east core edge
     - Centred on the band's middle line
   * - East area beside the bank rows
     - 648.8 um wide
     - From the east end of the bank rows (1,659.04 um) to the core edge
   * - Utilization
     - 52.1% at the floorplan, 57% with scan flops, 59.2% after placement, 60.3% after the clock tree
     - Scan flops replace plain ones at the floorplan, and placement and the clock tree add buffers, hold
       cells and tie cells

The grid sizes are derived in section Power grid.

Power grid
----------

The grid runs on Metal5 (horizontal) and TopMetal1 (vertical) over Metal1 follow-pins. The Metal5 straps cross
the macros' Metal4 supply pins, and TopMetal2 is left to the chip. Static IR drop stays within 2.5% per rail,
and the current density of every strap and via within the DC limits of the technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Layer
     - Straps
     - Placement
   * - Metal1
     - 0.44 um rails
     - On every row, joined to TopMetal1 by via stacks
   * - Metal5
     - 1.2 um, pitch 15.12 um per net
     - Four rows apart, 5.67 um (1.5 rows) from the core's lower edge, so that each runs along the middle of a
       row, clear of the rails. VDD and VSS are 2.58 um apart.
   * - TopMetal1
     - 4.0 um, pitch 98.28 um, 24 per net
     - VDD and VSS 4.0 um apart, the outer pairs 12 um inside the core edges, the 2,260.48 um between them
       split into 23 steps near 100 um

The rails reach TopMetal1 directly. A Metal5 strap over a rail would cut the rail's via stack, and a join
between a rail and a strap running beside it would be a via bar along the whole row that closes Metal2 to
Metal4 to every wire crossing it. Metal5 therefore joins only TopMetal1 and the SRAM supply pins.

The sizing is an estimate, because it rests on typical-corner power from Liberty. At 1.2 V and an activity of
0.1 to 0.2 the netlist draws 35 to 110 mW, so each supply net is sized for 90 mA, up to 12 mA of it into one key
bank, and may drop 30 mV (2.5%). Against the DC limits of the technology LEF these give the following.

* TopMetal1 (0.021 ohm/sq, 15 mA/um). Each of the 24 straps of a net takes 3.8 mA. Fed at both ends, a 4 um
  strap 1,150 um long carries 1.9 mA (60 mA allowed) and drops 2.8 mV.
* Metal1 rails (0.135 ohm/sq, 1 mA/um). Joined to TopMetal1 every 100 um, a rail carries 9 uA each way
  (0.44 mA allowed) and drops 0.1 mV. Its via stack takes 18 uA on ten cuts of 0.4 mA a level.
* Metal5 (0.103 ohm/sq, 2 mA/um). A key bank draws 1.5 mA between two TopMetal1 straps of a net. Two 1.2 um
  straps fed from both ends share it, at most 0.4 mA each (2.4 mA allowed), and drop 0.8 mV.

Current does not set the widths, so they follow the via arrays instead. A Metal5 strap holds one row of four
TopVia1 cuts (1.4 mA each) where it crosses TopMetal1, and two rows of six Via4 cuts on each 2.81 um SRAM pin.
The Metal5 pitch is set by the SRAM pins. Straps of one net four rows apart (15.12 um) cross each 38.8 um
VDD! segment of a macro twice, and the ciphertext buffer's 18.9 um VDDARRAY! segment once.

Decoupling capacitance
----------------------

The three configurations that a chip takes hold decap cells (sg13g2_decap_8 and sg13g2_decap_4) in the free
sites of their rows, wherever the routed Metal1 leaves room for them, and fill cells in the rest. The decap
capacitance must be at least five times the charge that the block switches in one cycle. Each decap
configuration is the routed layout of its start with fill replaced, and nothing else changes.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Configuration
     - Starts from
     - Limits
   * - ``mineola_dec_decap``
     - the routed layout of ``mineola_dec_clock_eco`` (release 3.1)
     - those of the 115 MHz block
   * - ``mineola_dec_150_decap``
     - the routed layout of ``mineola_dec_150_clock_eco`` (release 3.1)
     - those of the 150 MHz grade
   * - ``mineola_dec_compact_decap``
     - the routed layout of ``mineola_dec_compact`` (release 3.0)
     - those of the compact derivative

Releases 1.1 to 3.1 hold fill cells only, because an early flow reported Metal1 space markers (rule M1.b) with
the kit's decap cells in its fill list. Made again on the routed layout of the 115 MHz clock ECO by a fill that
packs every free run with decaps, those markers (12,711 of M1.b and 202 of M1.a) all lie between a decap's Metal1
plate and a routed signal shape on Metal1, a wire segment or the enclosure of a Via1, and 13,131 of the 76,536
decaps overlap such a shape (run record Decap cells of release 3.2). The flow routes signals on Metal1, whose wires
cross the free sites. None lies on the grid, a cell's own Metal1 or a macro, so the cells themselves keep the
rules, and decaps that keep their space from the routed Metal1 are clean.

The stage (``flow/decap.tcl``) reads the routed database, removes the fill and places the decaps through the fill
step of the routed stages (``flow/decap_fill.tcl``), then checks that decap and fill cells take exactly the sites
that the start's fill took. The fill step works as follows.

#. The free runs of sites are found in each row from the placed cells and macros.
#. Every Metal1 shape of the routed layout is collected by query: signal wire segments, the Metal1 enclosures of
   Via1, the router's patches, pins on Metal1, the macros (whose Metal1 obstruction is taken to fill the outline)
   and supply shapes other than the rails. The grid's Via1 arrays lie inside the 0.44 um rails and count as part
   of them.
#. For each shape and each decap master, the cell origins in the nearby rows at which one of the master's Metal1
   rectangles would break a spacing rule are marked. The parts of the rectangles that lie inside the row's own
   rails are left out, since the rails are drawn already.
#. Each free run is packed for the most sites, with the fewest cells on a tie, so decap_8 goes wherever it fits
   and decap_4 into the rest.
#. Fill cells take every site left. Nothing is routed.

The spacing rules are the kit's Metal1 spacing table, applied as its DRC deck applies them.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Rule
     - Applies to
     - Space
   * - M1.b
     - any two Metal1 shapes, measured as the crow flies
     - 0.18 um
   * - M1.e
     - a shape wider than 0.3 um and any shape beside it, over a parallel run of more than 1.0 um
     - 0.22 um
   * - M1.f
     - a shape wider than 10 um and any shape beside it, over a parallel run of more than 10 um
     - 0.6 um

A cell's own Metal1 needs no check against its neighbours. The kit keeps the Metal1 of its core cells at least
0.105 um from their left and right edges, and the decaps' plates 0.13 to 0.175 um, so every abutment leaves at
least 0.235 um.

The capacitance per cell comes from an AC run of the kit's SPICE view of each cell with its MOS models
(``scripts/decap_capacitance.sp``, ``make decap-capacitance``): 1 V of AC on the supply at 1 MHz to 100 MHz, with
C = Im(I) / (2 pi f). The figure is the same over that span.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - Cell
     - Gate area (thin oxide)
     - Typical, 1.2 V, 25 C
     - Slow, 1.08 V, 125 C
     - Leakage, typical
   * - sg13g2_decap_8 (7 sites, 12.70 um2)
     - 2.84 um2
     - 35.47 fF
     - 33.77 fF
     - 0.80 nW
   * - sg13g2_decap_4 (4 sites, 7.26 um2)
     - 1.42 um2
     - 17.92 fF
     - 17.07 fF
     - 0.40 nW

The capacitance check takes 35.5 fF and 17.9 fF, which the AC run must reproduce to 0.1 fF. The switched
capacitance of one cycle is P / (V^2 f), with P the internal and switching power of the workload at the typical
corner and 1.2 V. Leakage draws no charge per cycle and is left out. The figures below come from run decap_stage
(run record Decap cells of release 3.2), whose stage placed 51,198 decap_8 and 21,533 decap_4 cells at 115 MHz,
50,221 and 21,339 at 150 MHz, and 17,625 and 13,363 in the compact derivative (82.5%, 81.5% and 76.2% of the free
area).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - Power, switched
     - Switched capacitance
     - Decap capacitance
     - Ratio
   * - ``mineola_dec_decap`` (8.70 ns)
     - 27.40 mW
     - 165.6 pF
     - 2.203 nF
     - 13.3
   * - ``mineola_dec_150_decap`` (6.667 ns)
     - 35.61 mW
     - 164.9 pF
     - 2.165 nF
     - 13.1
   * - ``mineola_dec_compact_decap`` (8.70 ns)
     - 27.23 mW
     - 164.5 pF
     - 0.865 nF
     - 5.26

The target is five times. By charge sharing alone, with no help from the grid or from the cells' own
capacitance, the charge of one cycle taken from five times its capacitance drops the supply by at most 1/6 of
VDD, and the cells' own capacitance and the grid lower that. The capacitance check (``scripts/check_decap.py``)
fails under five times. It also gives the figure for each tile of 100 x 100 um beside the switched capacitance of
the cells in that tile, and lists the tiles under twice their own. Every figure is an estimate from charge, not a
dynamic drop analysis, which no tool of the flow runs.

A later ECO stage on these layouts removes the decaps with the fill, since both are CLASS CORE SPACER in the
kit's LEF, and its legalization then finds the room that it found before. The timing and clock ECO stages
therefore fill through the same step, which places decaps first where the settings of the configuration set
``DECAP_FILL``, and the clock ECO counts spacer cells as fill, not as cells added or removed. The capacitance
check runs on every layout that ``make signoff`` builds. Releases 1.1 to 3.1 leave ``DECAP_FILL`` off, so their
fill step places fill alone and gives their released layouts.

BIST status crossing
--------------------

Release 3.3 is a functional ECO of the three decap configurations, which changes how the register interface
takes the BIST's levels. The ports, the core and every cycle count of the interface stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Configuration
     - Starts from
     - Limits
   * - ``mineola_dec_status``
     - the routed layout of ``mineola_dec_decap`` (release 3.2)
     - those of the 115 MHz block
   * - ``mineola_dec_150_status``
     - the routed layout of ``mineola_dec_150_decap`` (release 3.2)
     - those of the 150 MHz grade
   * - ``mineola_dec_compact_status``
     - the routed layout of ``mineola_dec_compact_decap`` (release 3.2)
     - those of the compact derivative

bist_fail (seven bits), bist_done and bist_running cross from core_clk to hclk through a two-flop synchronizer
each. They change together. At the end of a run bist_done and the fail bit of the run's last read change at one
core edge and bist_running one core cycle later, and a request clears bist_done and bist_fail at one edge and
raises bist_running one cycle later. Through the synchronizers alone one hclk sample could hold part of such a
change. BIST_RESULT could then read 0x100 for a run whose last read failed (the closing r0 of the checkerboard
background at address 255 of u_err_buf1), and STATUS could read BIST_RUNNING and BIST_DONE both low or both high
between two runs.

Each crossing path is bounded to one core period, so the bits of one change reach the synchronizers within two
core periods of each other (17.4 ns at 115 MHz, 13.3 ns at 150 MHz). That is less than one hclk period of 20 ns,
so the first stages take them at two consecutive hclk edges at most, and a sample that holds part of a change is
followed by one that holds all of it. The register interface therefore keeps each sample of the nine levels for
one hclk cycle and takes all nine into the registers' view only when two samples in a row agree. The view holds
only values that the core held. It follows a change of the levels two hclk cycles later than the synchronizers do,
and in a second run, whose failures are set while bist_done is high, it shows each new failure once it has been
seen twice. STATUS bits 2 and 3 and BIST_RESULT read the view. STATUS bits 0 and 1 read their synchronizers as
before, since each means one thing alone.

The ECO stage (``flow/eco_bist_status.tcl``) changes each decap layout as follows.

#. Nine sample flops and nine view flops (the scan flop of the design), nine XNOR gates, two AND4 and two AND3
   gates (two copies, so that each drives at most 8 of the nine multiplexers) and nine multiplexers are placed on
   free sites near the synchronizer, whose register names and logic equal the synthesized RTL with the patches of
   eco/. The 10 pins of the read mux that took the synchronizer's outputs move to the view.
#. Each new flop takes the nearest hclk leaf with a load to spare within 100 um, on a buffer as strong as the
   leaf buffer of the synchronizer's done bit (drive 8 suffices). Where there is none, it takes a new leaf buffer,
   a copy of that one on the same parent, which keeps the tree's depth, and once the parent is full a leaf
   within 200 um. Reset and scan enable come from the nearest net of their trees with a load to spare, through a
   new buffer where that net is over 100 um away.
#. The new flops join chain 7, which starts in the hclk domain, behind the synchronizer's done bit, leaf by leaf
   with the deepest leaves first, so that no link goes from a leaf to a later one. The last link, into the flop
   that followed the done bit, passes a delay cell, since that flop may be clocked later than any new one. Chain 7
   grows from 1,122 to 1,140 cells. The stage traces every chain from scan_in to scan_out before and after.
#. Only the nets whose pins change are routed again, and decaps and fill then take the free sites through the
   fill step of the decap stage. The stage checks that decap and fill take the start's fill sites less the new
   cells'.

