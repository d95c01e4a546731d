mineola-dec verification
========================

The block is verified against a reference model in Python, by unit testbenches of its units, by a
self-checking top-level testbench, and by the checks of sign-off. The model gives the expected values of every
testbench that decodes, so such a test passes only when the RTL matches the model bit for bit.

Reference model
---------------

``model/`` holds the field arithmetic, a key generator, an encapsulation that forms a ciphertext from a chosen
error vector, and the decoder (``model/decode.py``), which runs exactly the steps of the specification
(section Algorithm). ``make model-test`` runs its 22 tests, which passed at commit 3df7731.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Checks
   * - Field
     - The generator, the multiplication tables against a bitwise multiply, inverse and square root
   * - Polynomial
     - Irreducibility of small degrees, and that products are reducible
   * - Key
     - The committed key files, reproducible generation, and the systematic form of the parity-check matrix
   * - Decode
     - Valid ciphertexts decode to the error vector that made them. The syndrome of one position, the
       constant that the inversion leaves, the normalized inverse (T S = 1 mod g), the square root and the
       locator are checked step by step. A zero syndrome, random and invalid ciphertexts, an error of weight 63,
       a wrong key and malformed frames are all rejected.
   * - Case files
     - The committed case records are readable text, agree with the model, and hold the intended mix

The keys and case records that every testbench reads are written by the model from fixed seeds (Decoder test
cases, section Case records). They hold valid ciphertexts, random ciphertexts, frames with TLAST on beats 1,
11, 13 and 16, a zero ciphertext, an error of weight 63 and a ciphertext that is valid only under the other
key.

Unit testbenches
----------------

Each unit testbench checks its unit against the model's values and against the unit's fixed cycle count. The
figures are those printed by the testbenches at commit 3df7731.

.. list-table::
   :header-rows: 1
   :widths: 16 14 48 22

   * - Testbench
     - Target
     - Covers
     - Figures
   * - ``ctrl_tb``
     - ``unit-ctrl``
     - Control, stream inputs, key loader, bank arbiter and BIST, with the decoding units replaced by models of
       fixed, shortened length. Back-to-back frames at the admission spacing, malformed frames, a key frame
       during a partly received ciphertext, short and long key frames, BIST during traffic, BIST and key frame
       both pending, BIST during a started key frame, loading disabled mid-frame, a stalled sink, and a core
       reset mid-frame with a key frame and a BIST waiting. The functional macro enables are checked to stay
       low around every A_BIST_EN change, and reads to follow the fixed priority.
     - 26 frames, 4 BIST runs, equal latency
   * - ``bist_tb``
     - ``unit-bist``
     - SRAM BIST on the kit's SRAM models. Five reads and five writes per word and background, two changes of
       A_BIST_EN per run, and guard cycles around them at the macro pins. A stuck-at-one cell in the top word
       of each macro in turn sets that macro's fail bit and no other. Monitors at the BIST pins of all seven
       macros check the March C- order of addresses, operations and data, and that A_BIST_CLK follows the
       core clock.
     - 52,484 cycles per run
   * - ``rst_sync_tb``
     - ``unit-rst-sync``
     - Reset synchronizer (assertion at once, release after two edges, test_mode passes the port), two-flop
       synchronizer and clock gate
     -
   * - ``syn_array_tb``
     - ``unit-datapath``
     - Syndrome array against the model's power sums for 10 cases, with slots lost at random on the key
       banks and grants delayed up to 10 cycles. The sums must hold until the next start.
     - 6,161 cycles, start to done
   * - ``keyeq_tb``
     - ``unit-keyeq``
     - Key-equation unit against the model's locator for 15 records under each of 4 seeds, with grants up to 4
       or 6 cycles late, and a reset in mid-run. sigma must hold until the next start.
     - 7,437 cycles, start to done
   * - ``eval_array_tb``
     - ``unit-datapath``
     - Evaluation array at every accepted size from 6 to 12 cells, 6 cases each. Roots and the degree check
       against the model, and no position past 3,487 set.
     - 14,403 cycles at 8 cells
   * - ``out_stage_tb``
     - ``unit-datapath``
     - Output stage at every size from 6 to 12, 10 frames with weights 0, 63, 64 and 65, malformed frames, a
       locator of the wrong degree and the first and last positions set, under sink stalls. Outputs hold while
       stalled, and the buffer state is checked against the frames sent.
     - 226 cycles from the end of evaluation to the last beat, the first beat after 9
   * - ``reg_if_tb``
     - ``unit-regif``
     - Register interface under 4 seeds and core_clk phases of 0.5, 3.1, 6.17 and 7.9 ns. Registers, ERROR
       responses, wait states, counters and sticky bits, same-cycle collisions, interrupt masking, core reset,
       hclk reset with transfers in the first cycle after it, and reset sweeps. A sweep starts the reset every
       0.9 ns over 240 ns of a counter read and of a W1C, for each reset alone and both together.
     - 4 to 7 wait states. About 9,680 core accesses with about 400 collisions per seed.
   * - ``reg_if_tb`` with the patches of release 3.3
     - ``status-unit``
     - The same, on the register interface of release 3.3, with the BIST's levels driven as the BIST and the
       control change them, and a BIST status test (below), also run under a crossing model
       (``tests/unit/sync_2ff_skew.sv``) for four seeds
     - 4 to 8 wait states under the crossing model. 400 runs, 97 of them second runs, per seed.

The BIST status test drives runs of 40 to 90 core cycles. At a run's end bist_done and, in about half the runs, the
fail bit of the last read rise at one core edge, and bist_running falls one core cycle later. A request clears
bist_done and bist_fail at one edge and raises bist_running one cycle later, 0 to 40 cycles after the end (0 to 4
in half the runs). A quarter of the runs take a second request during the run, whose failures are set while
bist_done is high, and one run in eight takes a core reset. The crossing model, which the patched script compiles
in place of the two-flop synchronizer, delays each synchronized bit on its own by a time drawn up to one core
period (8.7 ns) and lets a change within 50 ps of an edge resolve either way. Every hclk cycle of the values that
reach the register block, and every read of STATUS and BIST_RESULT, is held to these rules. BIST_RUNNING and
BIST_DONE are both clear only before the view first shows one of them after a core reset, and both set only during
a second run. With bit 8 set outside a second run, bits 6:0 equal the final result of the run that ended last.
During a second run they only grow, from the first run's result up to the failures that the core holds. The view
must also show each end and each final result within a bound. Directed checks hold the reads at the first five hclk
edges after hresetn rises, and the lag of two hclk cycles behind KEY_VALID and BUSY. ``make status-unit-bad`` runs
the patched bench on the register interface without eco/bist_status.patch and passes only when it fails there. It
failed in all 9 runs, with lines such as "hclk cycle: BIST_RESULT 0x100, final result 0x40 of the single run that
ended last" (run status_eco). A first mend, which compared BIST_RUNNING and BIST_DONE alone and held bist_fail
while BIST_DONE was shown, failed this test too: a request or a core reset 3 to 4 core cycles after a run's end
gave 0x100 for a failing run, and a second run's failures never reached BIST_RESULT.

``make unit`` runs them all, and continuous integration runs it on every landing, with ``make status-unit`` and
``make status-unit-bad``. Every testbench runs once
from zeros and once from random start values for each seed (1 and 2 by default, ``UNIT_SEEDS``). The
key-equation and register-interface testbenches keep their own four seeds, tied to vector sets and clock
phases. The testbenches drive reset from high to low after time zero, because a reset that is low from the
start acts in simulation only at the next clock edge, and never behind a closed clock gate. With the reset low
from the start, ``ctrl_tb`` failed on most random starts (an evaluation read of address 364 on bank 0 was
reported wrong, since registers behind the BIST clock gate kept their start values), and
``make unit-ctrl-low-reset`` keeps that failure as a demonstration. The top-level bench starts from random
values in every run but the workload. The register-interface sweep with seed 1 gave the outcomes below. An access that
ended OKAY was done by the core exactly once, and no access was done twice.

.. list-table::
   :header-rows: 1

   * - Reset
     - OKAY
     - ERROR (done by the core)
     - Dropped (done by the core)
   * - hresetn alone
     - 278
     - 0
     - 256 (144)
   * - core_rst_n alone
     - 370
     - 164 (29)
     - 0
   * - Both together
     - 277
     - 0
     - 257 (120)

Top-level testbench
-------------------

``tb/mineola_tb.sv`` drives ``mineola_dec`` through its ports alone, with the kit's cell and SRAM models. It
loads the committed keys and case records and checks every error beat and err_reject against the model. It
keeps its own model of the key, the frames in flight, IRQ_STATUS, the counters and irq, and after the
synchronizers have settled it compares STATUS, IRQ_STATUS, the counters and irq with it. It also checks the
stream rules (no change while err_tready is low, ct_tready never falling inside a frame), the admission rule,
that no stream beat is taken during a core reset or at the first 3 core_clk edges after it, the two-cycle form
of every ERROR response, and hreadyout high with hresp and irq low during hresetn.

Every reset is applied at its minimum length, 8 core_clk and 4 hclk edges for core_rst_n and 4 hclk edges for
hresetn, which is released just after an hclk edge. Both resets are asserted before the first clock edge. In
every run but workload the simulator starts every register at a random value from the run's seed. Each run
that decapsulates prints ``FIGURE latency_cycles N`` for every frame sent with err_tready high, and fails if two
such latencies differ.

``make bench`` builds the testbench and runs the nine runs below, the same as sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - Run
     - Purpose
     - Finding covered
   * - basic
     - Register values after reset, unused words, ignored writes, a burst of writes and reads back to back,
       IDLE and unselected transfers, ERROR for every size other than a word, a key frame held back while
       KEY_LOAD_EN is 0, W1C, and a valid and a rejected ciphertext back to back
     -
   * - malformed
     - Frames with TLAST on beats 16, 12, 1 and 13. A short frame follows a long one into the same buffer half,
       so its missing words must read as zero. All four latencies must be equal.
     - R3
   * - workload
     - Four valid ciphertexts back to back. Prints ``FIGURE decap_interval_cycles`` and the window of steady
       operation that gives the activity for power.
     - R3
   * - keyload
     - A ciphertext waits through key frames of 1,775 and 1,777 beats. A key frame offered behind one frame
       in flight and one partly received, then a ciphertext under the new key. Both streams offered in one
       cycle while admission is open.
     - R2, C2
   * - stall
     - err_tready held low for about 16,000 cycles over three frames, then driven at random. The third frame
       must not be admitted while the first waits in its error buffer.
     - R4
   * - bist
     - BIST requested with a frame in flight and another offered, then during a key frame, with a key frame
       offered while it runs. STATUS reads 0x4 while BIST runs and BIST_RESULT 0x100 after it.
     - R5, C1
   * - reset_core
     - Core reset with one frame done and one in flight, both streams offered from the first cycle after it,
       a counter read during the reset, STATUS 0x10 during a long reset, and a core reset started every 3.7 ns
       across a counter read
     - R6, C3
   * - reset_ahb
     - hresetn between two frames' ends while the core goes on, a write presented during hresetn, reads in the
       first cycle after it, and hresetn started every 3.7 ns across a counter read
     - R6, R7
   * - reset_both
     - Both resets with a frame in flight, released in either order, no admission without a key afterwards,
       and both resets started every 3.7 ns across a counter read
     - R6

The findings are those of the design review (Design review). At commit 3df7731 all nine runs passed on the
RTL. The latency was 28,229 cycles in every run that measured it, and back-to-back frames were 14,415 cycles
apart, which gives about 7,974 decapsulations per second at 8.70 ns.

Own checks
----------

The four-state start-up check simulates the RTL, the synthesized netlist and the final netlist from an unknown
state with both resets held for their minimum length, and fails on any unknown sample of 16 control output
bits. The scan shift check shifts a random pattern through each of the eight chains of the final netlist in
the shift mode and proves each chain's length. The scan capture check, on the ECO layout of release 1.2,
shifts a random pattern into every chain, gives one capture edge with test_mode high and scan_en low, and
shifts it out. Each flop behind a closed clock gate must keep its shifted bit and every other flop must load
its D, and the run must see both outcomes on flops whose D differs from the shifted bit. All three are
described with the block's other checks of the final layout in Own checks (sections Four-state start-up, Scan
shift and Scan capture).

Equivalence
-----------

The equivalence check proves a gate-level netlist equal to the RTL, with both resets asserted at the start and
scan_en and test_mode held at 0, since either opens the clock gates that synthesis infers (Tools, section
Equivalence). Continuous integration runs it on the netlist of global placement. For the ECO of release
1.2, sign-off's equivalence check compares the ECO's final netlist with the synthesized netlist of the patched
RTL, with the same two inputs held at 0, so the ECO's change itself is shown by the scan capture check. A proof that ends without an answer counts as a failure. Clock-domain crossings are outside this
check and are covered by sign-off's crossing check and by the testbenches.

Sign-off
--------

The sign-off command runs the top-level testbench on the RTL (bench), and again on the synthesized and the
final netlists from three random starts and from all ones (gatesim). It measures line and branch coverage of
the RTL over all runs, with a bar of 90% for each, and injects mutants into the RTL, of which the runs must
catch 26 of 30 drawn over all modules and 14 of 20 more in control logic. Continuous integration runs the
bench, the mutants and, since the RTL freeze, the coverage check on every landing, and ``make signoff`` runs
every check from a clean checkout.

The 150 MHz grade is verified the same way on its own configuration. Its design description, which make writes
from ``design.json`` into ``build/g150/design.json``, names the RTL of release 1.2 (the copy with the patches of
``eco/``) and adds +period_ns=6.667 to every bench run, so the bench, the gate-level runs, coverage and mutants
run on the grade's RTL and netlists at the grade's period, and the workload for power runs at 6.667 ns. The RTL
is that of release 1.2 with no change of its own, so the coverage and mutant figures equal release 1.2's.
Continuous integration runs the grade's bench, its flow through global placement, the equivalence of that netlist
and its early sign-off check. The four-state checks run their own bench at 8.70 ns for both grades, without
delays.

The compact derivative implements the RTL of release 1.2 at 8.70 ns, so its bench is release 1.2's. Make copies
``rtl/`` with the patches of ``eco/`` into ``build/compact/rtl`` and writes a design description that names the
copy (``build/compact/design.json``), so that the derivative's sign-off run takes its bench, its gate-level runs
on the derivative's synthesized and final netlists, coverage and mutants from that copy. Continuous integration
runs the derivative's flow through global placement with its floorplan check, the equivalence of its placed
netlist with its copy of the RTL (``make compact-equivalence-placed``) and its early sign-off check.
``make checks-compact`` runs the four-state start-up on the copy and on the derivative's synthesized and final
netlists, and the scan shift and scan capture checks on its final netlist, whose chains are its own.

As for the grade, the reference model tests and the unit testbenches run once, on the RTL, and the scan capture
check's bad input (the netlist of release 1.1) runs with release 1.2's checks alone. Coverage and mutants of the
patched RTL are measured by the sign-off runs only, and the four-state and scan checks run without delays. Unlike
the grade's, the derivative's bench is not run in continuous integration, because the bench on release 1.2's
patched RTL (``make eco-bench-check``) runs the same sources at the same period. ``make compact-bench-check``
runs it on the derivative's copy.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants of release 1.1 were drawn from its RTL. The testbench runs catch 26 of the 30 drawn over all
modules (bar 26) and 15 of the 20 in control logic (bar 14). Each survivor was worked through against the
inputs that the interface allows, since the testbench sees only the ports. Survivors 1, 100 and 101 lie in
the clock gating of release 1.1. They change which cycles a register is clocked in, or its reset, but never
the value that any reader takes, so no test at the ports can catch them, and no further bench was added.

.. list-table::
   :header-rows: 1
   :widths: 7 30 63

   * - No.
     - Change
     - Why no legal input shows it
   * - 1
     - The slot numbers of the output stage's read pipeline lose their reset
     - A slot number is read only together with its valid bit, which keeps its reset, and every slot number
       enters the pipeline with its own valid bit.
   * - 4
     - The second flop of the synchronizer that brings the core reset state into hclk loses its reset
     - While hresetn is low every hclk edge loads the flop from the first stage, which the reset holds at 0, and
       every register that reads it is itself in reset. hresetn must last 4 hclk cycles, so the flop is 0 before
       any output can see it. Only a pulse shorter than one hclk cycle would show the old value.
   * - 23
     - The ciphertext buffer's A_BIST_CLK is inverted
     - March C- then runs on the falling edge, half a cycle earlier, with the same addresses and data, and
       still passes on a fault-free macro. The buffer ends the BIST all zero either way, and every word that a
       decapsulation reads is written by its own frame first.
   * - 26
     - The test enable of Horner cell 0's clock gate is stuck at 0
     - The difference shows only while scan_en or test_mode is high, which the sign-off configuration holds
       at 0. The scan shift check fails on a netlist in which that gate's test enable is tied low (Own checks,
       section Scan shift).
   * - 97
     - The evaluation array keeps issuing key reads after its last batch
     - The credit count stops the reads within a few cycles, and the extra support elements fill staging slots
       that no Horner cell takes. The extra reads win the arbiter over a syndrome read of the next frame, but no
       run of the testbench shows a change in latency or data, and no run that would was found. It stays a
       survivor.
   * - 100, 101
     - The capture register of the ciphertext buffer or of key bank 0 is clocked in every cycle
     - The macro output changes only after a read, so a capture in any other cycle loads the value that the
       register already holds. This is release 1.0's behaviour, at release 1.0's power.
   * - 107
     - Bit 16 of the decapsulation counter is stuck at 0
     - The bit is first set by the 65,536th decapsulation, about 8 s of operation at the specified rate,
       beyond the runs of the testbench.
   * - 110
     - The error buffer select of a write always takes the held copy of the previous cycle
     - With 8 Horner cells no batch straddles two words, so the held copy is only the select one cycle late.
       The select is set when a frame's evaluation starts, at least 15 cycles before its first write, so the
       late copy equals it at every write.

The mutants of release 1.2 are drawn from the patched RTL. The draw is that of release 1.1 except one: the line
that the patch changes no longer yields survivor 26, and a bit of a field multiplier's product is drawn in its
place and caught. The runs catch 27 of 30 over all modules and 15 of 20 in control logic, and the other eight
survivors are those above.

The first whole run of release 1.1 drew no mutants. Its run without any mutant failed from one random start,
because a core reset that starts low in simulation never reached the registers behind closed clock gates. The
gates are open in reset since then (mineola-dec specification, section Clock gating).

Status
------

The figures below come from the closure run of release 1.2, ``make signoff`` from a clean checkout of commit
69cfb9c, whose ECO configuration ran the sign-off checks on the patched RTL and the ECO layout and which ran
``make checks`` on both layouts, and from continuous integration on the same commit for the reference model
tests and the unit testbenches. Release 1.1's figures in the same run equal those of its own closure run. The
150 MHz grade's sign-off run g150_signoff gave the same bench, coverage and mutant figures at 6.667 ns, gate-level
runs, equivalence and RTL match passed, and its views check passed with the models within 0.4 ps optimistic and
10.0 ps pessimistic. The closure run of release 2.0 repeated all three.
The compact derivative's sign-off run compact_signoff gave release 1.2's bench, coverage and mutant figures at
8.70 ns (28,229 cycles in every run that measured it, 7,973.8 decapsulations per second), and its gate-level
runs, equivalence and RTL match passed.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Check
     - State
     - Result
   * - Reference model tests
     - Passed
     - 22 tests
   * - Unit testbenches
     - Passed
     - Figures above
   * - Top-level testbench on the RTL
     - Passed
     - Nine runs, latency 28,229 cycles in every run, interval 14,415 cycles
   * - Top-level testbench on the synthesized and final netlists
     - Passed
     - Every run from three random starts and from all ones (sign-off's gatesim)
   * - Coverage
     - Passed
     - 99.7% of lines and 99.4% of branches. The BIST's idle branch without a start is reached only in a
       capture cycle, which the bench does not run.
   * - Mutants
     - Passed
     - 27 of 30 caught against a bar of 26, and 15 of 20 in control logic against 14
   * - Views check
     - Passed
     - Every view agrees with the layout, the models within 1.6 ps optimistic and 10.5 ps pessimistic
   * - Equivalence and RTL match of the final netlist
     - Passed
     - Sign-off's equiv and rtl checks
   * - Four-state start-up
     - Passed
     - RTL, synthesized and final netlists: 16 control output bits known in 573 samples over 400 core cycles
   * - Scan shift
     - Passed
     - Eight chains of 1,121 to 1,128 flops, 9,017 in all, at 25 MHz
   * - Scan capture
     - Passed
     - 9,017 flops, none wrong. 1,453 flops behind closed gates and 2,732 loaded flops were observable. Fails
       on the netlist of release 1.1 with 1,538 held flops that loaded
   * - Broadcast fanout, clock latency, grid current, TopMetal2
     - Passed
     - Worst broadcast register at 15 loads, worst grid wire at 15.6% of its DC limit, no TopMetal2 shape

The top-level testbench sets scan_en low throughout, and test_mode high only in one reset pulse of the
``reset_core`` run. Shift mode is exercised by the scan shift check, and one capture cycle by the scan capture
check.

The ports of release 1.1 were compared with those of release 1.0 while the clock gating was written, before the
gates were also opened in reset. Side-by-side simulations of the old and new RTL of each changed unit, and of the
whole block under the testbench's runs, compared every output in every cycle from zero and random starts and
found no difference with scan_en and test_mode low. A k-induction proof (SBY on smtbmc with z3, with invariants
that tie the ring to the store and token) showed the locator store's outputs equal to those of the ring for 1, 2
and 436 batches. These harnesses read the release 1.0 RTL from the repository's history and are not kept.

Known weaknesses
----------------

What follows is not checked, rests on a model, or is a margin or behaviour that the chip should know of.

Sign-off and its models
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` exits with status 0 on SIGNOFF OPEN, as the sign-off command does. Only the last line of each
configuration's sign-off log, which make prints once the sign-off runs have ended, says whether that configuration
is signed off.

The static IR-drop figure rests on a model of the chip's grid, with TopMetal2 straps every 300 um meeting the
block's TopMetal1 straps, and on the typical-corner power of the bench's workload. A chip grid with a wider pitch,
or one that leaves straps of the block unjoined, raises the block's share of the drop (mineola-dec integration,
section Feed model and IR-drop budget).

Power leaves out glitches, since the workload is simulated without cell delays, in sign-off and in ``make power``
alike. No dynamic drop was analysed.

The fast corner pairs the cells at -40 C with the SRAM views at -55 C, the nearest that the kit provides.

The kit's density rules were not run, since fill is the chip's (mineola-dec integration, section Fill, antennas
and DRC).

The hand-off SPEF is sign-off's extraction, but the timing models are written by the router's timer, which gives
a few input setup values up to 10.5 ps more pessimistic than OpenSTA on the same parasitics (Own checks, section
Views check). Wire and via resistance is nominal at both corners, in sign-off and in the views.

Tests
~~~~~

The top-level testbench drives test_mode high only in one reset pulse, and never scan_en. Shift mode is exercised
by the scan shift check and one capture cycle by the scan capture check, both without delays. Capture is not a
timed mode, and the specification gives the tester's conditions for it (section Clocks, resets and modes).

The scan capture check takes each gate's enable from the netlist and tests that the gate and its registers follow
it. Whether each enable is the right function is tested by the top-level testbench in functional mode only (Own
checks, section Scan capture).

Sign-off's equivalence check holds scan_en and test_mode at 0 in the configurations of releases 1.1 and 1.2, so it
does not see the change of release 1.2's ECO. The ECO stage's own trace of every gate's test enable and the scan
capture check do.

The clock gates that synthesis infers are not opened in reset, as the RTL's are, so in a simulation whose reset
starts low their registers keep their start values until the enable rises. The gate-level runs of sign-off pass
from three random starts and from all ones.

The eight surviving mutants of release 1.2 are argued above (section Surviving mutants). Two of them (97 and 107)
stand on an argument alone, with no run that shows them.

The side-by-side runs of the new RTL against that of release 1.0, and the k-induction proof of the locator store,
were run while the clock gating was written and are not kept in the repository (section Status). The locked
top-level testbench, the unit testbenches and the equivalence check are what stand.

The four-state checks run their bench at 8.70 ns for both grades. They run without delays, so the period does not
change what they show.

Layouts
~~~~~~~

The timing repair stage on a routed layout (``flow/eco.tcl``) is used by the 150 MHz grade, with its clock tuning,
and by the compact derivative. Releases 1.1 and 1.2 end at routing. The functional ECO of release 1.2 is a stage
of its own (``flow/eco_test_enable.tcl``).

The grade's worst setup path, +0.091 ns, is scan_in[7] into the first flop of chain 7, an hclk synchronizer that
is idle in func mode. Its 3.9 ns budget counts from the core registers' mean arrival, and it is bounded by the
6.667 ns crossing limit, so its slack follows the core tree's latency.

The grade's first layout was built from release 1.1's netlist through an inherited make variable, and sign-off's
equivalence and RTL checks passed on it, since both hold scan_en and test_mode at 0, where the netlists of
releases 1.1 and 1.2 agree. The grade's make variables now name its own netlist, and the scan capture check is
what tells the two apart (run record Layouts of the 150 MHz grade, section First layout: the SRAM clock lead
alone).

The grade's LEF differs from release 1.2's in the antenna data of its pins, which follow each layout's own
routing. A chip's antenna check must read the LEF of the grade that it places.

The clock tuning of the grade's ECO stage matches hclk to the core registers at the slow corner. At the fast
corner hclk is 0.048 ns early at sign-off and 0.100 ns in the clock check, which leaves out the derates.

Inside the grade's clock tree, an sg13g2_buf_2 of the tree drives clkbuf_leaf_60_core_clk with 448.5 ps of slew at
the slow corner (35 tree pins over 150 ps), and inside the tree of releases 1.1 and 1.2, 23 pins exceed 150 ps,
the worst 227.9 ps at sram_clock_buffer_0/A. For these layouts only the clock pins are held to 150 ps, which they
meet, and the compact derivative holds every pin of its tree (Own checks, section Utilization and clock latency).

The derivative's clock tree stage sizes drivers up and buffers clock gates after the tree builder has balanced the
tree, so nothing balances what they add. Its core_clk register skew is 0.351 ns at the slow corner, against 0.268
to 0.327 ns in the trees that failed the slew check (run record Layouts of the compact derivative, section Clock
tree).

The derivative's timing ECO stage may end while its repairs still change one to three nets a round within the
40% slew margin, provided no slew, load or fanout limit is broken on its own extraction (run record Layouts of the
compact derivative, section ECO rounds).

Hold into the macros is the thinnest margin of the compact derivative too, +0.063 ns at the fast corner, against
+0.060 ns in release 1.2.

Clock ECOs of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The 150 MHz clock ECO configuration meets the clock transition limit only with two remedies that the 115 MHz one
does not use (run record Clock ECO of release 3.1 at 150 MHz). Key bank 1's clock buffer takes its clock over
about 1 mm of wire, now through a repeater, and the repeater's delay would have put the key bank's lead under its
floor; the lead is given back by a buf_16 beside the root's driver, in front of the branch that clocks all 8,933
core registers. The registers therefore clock about 0.1 ns later at the slow corner and 0.016 ns later at the
fast corner than the stage's other changes would leave them, and three SRAM tune buffers and one hclk tune buffer
followed. The whole tree below the root now hangs on two buf_16 stages in series, each driving a 680 um wire. The
margins that this moves are positive and were compared before and after (setup +0.180 ns slow, hold +0.080 ns
fast, hold into the macros +0.121 ns fast at least, key bank reads +0.254 ns slow at least); the error buffers'
leads at the fast corner keep 0.056 ns over their floor. The first layout of the configuration (run
clock_eco_150), without these remedies, left sram_clock_buffer_4/A at 162.7 ps on the flow's extraction and
158.1 ps on sign-off's, and a repeater alone (run clock_eco_150_repeater) left it at 164.6 ps.

On sign-off's extraction (the views' SPEF) the worst tree pin of the 150 MHz configuration reads 139.1 ps, at the
input of the repeater that feeds u_err_buf1's clock buffer, on a net that read under the 130 ps aim on the flow's
extraction. One net stays over the aim on the flow's extraction, clock_eco_clone_2_net at 131.3 ps: a copy of its
buf_16 was estimated at 115.8 ps, and found room only 12.0 um away.

At 115 MHz one net stays over the aim of 130 ps, clknet_0_u_keyeq__00391_ at 131.3 ps on the flow's extraction
(run clock_eco_115), under the limit. Its buf_8 drives six leaf buffers, and neither a buf_16 (nearest room 19 um
away) nor a copy finds room within 10 um. On sign-off's extraction (the views' SPEF) it reads 141.2 ps, the worst tree pin of the configuration.

In a session with both corners and both modes loaded, the timer puts registers behind clock gates up to 0.3 ns
later than a session with one corner (found on the grade in run clock_eco_150: key bank 2's lead read 1.034 ns in
the clock ECO stage and 0.809 ns in the clock check). The clock ECO stage therefore measures in a session of the
slow corner alone. The timing ECO stage (``flow/eco.tcl``) of releases 2.0 and 3.0 times the layout in a session
with both corners and modes. The grade's lead trim measured its leads there (1.065 to 1.149 ns, against 1.010 to
1.092 ns in the clock check), and only the single-corner clock check and sign-off's timing checked what it left.

The clock ECOs move the insertion delay, and nothing restores it. At 115 MHz the core_clk registers' mean fell
from 1.826 to 1.777 ns in the clock check (flow's extraction, no derates) and from 1.854 to 1.801 ns on sign-off's
extraction with derates (run clock_eco_115), and their skew at the slow corner grew from 0.266 to 0.307 ns. At
150 MHz the mean fell from 1.914 to 1.829 ns, after the lead given back had raised it again by about 0.1 ns, and
the skew from 0.555 to 0.227 ns (run clock_eco_150_closed_record, views' SPEF, no derates). Delay cells on the
trunk to keep the mean were tried and dropped, since the smallest step of 0.15 ns was more than twice the
tolerance and the 115 MHz trunk had no room. The stage keeps only the hclk match.

Hold at the fast corner got thinner at 115 MHz, in func and in shift mode, from +0.060 to +0.039 ns (into the
scan input of u_bist.din[38] from u_ctrl.key_pending, run clock_eco_115). At 150 MHz it kept +0.080 ns, while hold
into the macros fell from +0.170 ns at least to +0.121 ns at least (into u_err_buf0), whose lead at the fast
corner is 0.400 ns against its floor of 0.34 ns (run clock_eco_150_closed_record).

The stage judges each change on placement estimates, scaled per net by the ratio of extracted to estimated slew
(0.7 to 1.25), with estimated arrival shifts. The routed rounds settle what the estimates miss: three rounds at
115 MHz and five at 150 MHz, in which the cells added grew from the trial's 7 and 7 to 16 and 19.

The clock ECO stage holds a new or larger cell within 10 um along the rows and three rows (11.34 um) across of its
old place, not within 10 um in every direction, so a cell can land about 15 um away diagonally. Held to 10 um in
every direction, the first trials found no room at 115 MHz. Around clkbuf_leaf_0_core_clk no free site lies within
10 um along the row over 14 um up and down, copies landed 23 um away, and a buf_2 sized to buf_4 landed 12.5 um
away, three rows off.

The compact derivative's route stage does not repeat bit for bit. In the closure run of release 3.1 its routed DEF
differed from release 3.0's closure run in the wiring of one data net (_0445_, three segments and a via 0.48 um
apart), with the same cells, places, netlist and LEF. Run compact_route_repeat found every stage before routing
equal, and seven repeats of the route stage from the same database with eight threads gave release 3.0's layout
five times and the other twice (run record Repeats of the compact derivative's route stage). Both are clean and
signed off. Releases 1.1, 1.2 and 2.0 and both clock ECOs repeated bit for bit in every closure run. The cause lies
inside the router's threads, and the derivative keeps its released settings and thread count.

Decap configurations of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decap capacitance is an estimate from charge: the cells' capacitance from an AC run of the kit's models at
the typical corner, against the charge that the workload switches in one cycle at the typical corner. No dynamic
drop analysis was run, and no tool of the flow runs one. At the slow corner and 125 C the cells give 4.8% less
(33.77 fF per decap_8 against 35.47 fF), which would put the compact derivative at about 5.0 times rather than
5.26 times of its typical switched capacitance. The per-tile figures count decaps by area and switched
capacitance by cell centre, with the grid's own capacitance and the macros' supply capacitance left out.

The compact derivative meets the target with 5.26 times, and 26 of its tiles in the rows hold less than twice
their own switched capacitance, six of them less than 1.2 times, most at its east end (run decap_stage). The
115 MHz layout has one such tile (1.92 times) and the 150 MHz layout none.

Sign-off's extraction and the views' SPEF read routed wires and not the inside of cells, so they leave out the
capacitance that the decaps' Metal1 plates add to the routed Metal1 beside them, and sign-off times each decap
layout exactly as its start. The router's extraction sees the plates: up to 6.3 fF more on a data net and 2.4 fF
on a clock net at 115 MHz, 2.9 pF in all. On it the margins move by 0.027 ns at most, the worst setup by 0.005 ns
and the worst hold not at all (run record Decap cells of release 3.2), but no sign-off run times that extraction.

The ECO stage of release 3.3 is the first to run on a decap layout, and it places the decaps again through the
same fill step (section BIST status configurations of release 3.3).

The stage places each decap in its row's orientation, never mirrored, and packs each run for the most sites by
the Metal1 shapes alone. The Metal1 density of the decap layouts was not measured, and sign-off's DRC did not
check density.

``make signoff`` signs off the three configurations of the latest release and only those earlier configurations
whose layout, netlist, sign-off configuration or constraints differ from release 3.2's closure run. For an earlier
one that equals it, the grid current check (which reads that configuration's sign-off run) is reported as not
run, and ``make signoff-all`` runs both. The hashes of release 3.2's closure run (``runs/closure_3_2.sha256``) were
written from a rebuild of its commit, whose layouts and netlists equalled that run's (run record BIST status ECO of
release 3.3), not from that run's own build.

BIST status configurations of release 3.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coherence of the BIST's levels in hclk rests on two bounds: each crossing path within one core period, which
sign-off's crossing and timing checks hold, and hclk's period of 20 ns against the two core periods (17.4 ns at 115
MHz) over which one change of the levels spreads. An hclk faster than about 57 MHz (75 MHz in the 150 MHz grade)
would break the argument. The crossing model of the register-interface bench is a model of that bound, not of the
layout's delays, and no gate-level run shows the tear or its absence.

The releases before 3.3 keep the fault: BIST_RESULT can read bit 8 set without the failure of the run's last read,
and STATUS can read BIST_RUNNING and BIST_DONE torn, each for one hclk cycle. Their sign-off configurations keep the
crossing row that calls the BIST's levels static.

STATUS bits 0 and 1 (KEY_VALID and BUSY) still cross on their own and can change in different hclk cycles from
bits 2 and 3. Each means one thing alone.

The ECO hangs the 18 new flops on the hclk leaves with loads to spare, on up to eight leaves of two depths, and
one new leaf buffer. Their clock arrivals therefore differ by up to about 0.2 ns, which the chain's order and a
delay cell on its last link absorb, and sign-off finds the hclk registers up to 0.285 ns from their mean at the
slow corner (limit 0.6 ns). Sign-off times every path, but the tree is no longer balanced as the tree builder left
it. In the compact layout the done bit's leaf, an sg13g2_buf_2, now drives 8 registers, and the clock check finds
its pins at 144.3 ps on the flow's extraction and 145.7 ps on the views' SPEF, of the 150 ps limit (135.9 ps in
the decap layout).

The new cells took the sites of some decaps, so the decap capacitance fell by 3 to 5 pF in each layout, and at
115 MHz the tile of the ECO (x 1,700 to 1,800 um, y 1,000 to 1,100 um) now holds 1.53 times its own switched
capacitance, the second tile in the rows under twice (run status_record).

The ECO stage tries a new leaf buffer only when some leaf with a load to spare exists, however far, so on a tree
whose leaves were all full it would stop rather than add one. The three decap layouts had leaves to spare.

The top-level testbench and sign-off's gate-level runs do not exercise a tear, since their synchronizers have no
delay. Sign-off's equivalence check compares the functional mode only, so the scan splice is checked by the
stage's own trace of every chain and by the scan shift check.

