# mineola-dec

mineola-dec is the Classic McEliece decapsulation decoder of a post-quantum hardware security module. It decodes
mceliece348864 ciphertexts (n = 3,488, t = 64, GF(2^12)) with Patterson's algorithm in a fixed number of cycles,
takes the expanded private key and the ciphertexts from the key store on two 64-bit AXI4-Stream inputs, and
sends the error vector and an implicit-rejection flag to the hash engine. It is one flat block in IHP SG13G2 at a
115 MHz core clock, with seven SRAM macros, eight Horner cells and about 28,000 logic cells, with an AHB-Lite
register interface on a 50 MHz fabric clock. Release 1.2 is release 1.1 with a metal-only ECO that gives every
clock gate scan_en alone as its test enable. Release 2.0 adds a 150 MHz grade of release 1.2's RTL,
`mineola_dec_150`, laid out again in the same outline, with the same pins, macros, power grid and LEF geometry,
for parts that need 10,000 decapsulations per second. Release 3.0 adds a compact derivative of release 1.2,
`mineola_dec_compact`, at 115 MHz in a die 20.9% smaller (2,063.65 x 1,046.95 um), with release 1.2's ports and
pin order on its own LEF, for chips that are short of area. Releases 1.1, 1.2, 2.0 and 3.0 are signed off.

![Placed cells by unit](doc/layout.png)

The picture shows the placed block of release 1.2 (2,323 x 1,176 um) with its standard cells coloured by unit. The
four key banks lie along the north and south edges and the ciphertext buffer in the west of the band between them,
with the Horner cells of the evaluation array north of it and the syndrome array south of it. The key-equation
unit takes the east half of the band, with the locator store in its north and east parts, and the output stage
lies around the two error buffers at the east end. It was drawn by `scripts/unit_png` (`make picture
RESULTS_DIR=build/eco/flow FINAL_STAGE=5_eco ECO_LEVEL=1`) from the ECO layout of the closure run of release 1.2
(commit 69cfb9c). The ECO moved no cell, so the picture equals that of release 1.1 bit for bit, and
`doc/placement.png` is a larger version that names the instance prefixes of each unit. The 150 MHz grade is
placed anew in the same outline (`doc/layout_150.png`, `make g150-picture`), and the compact derivative in its
smaller one (`doc/layout_compact.png`, `make compact-picture`).

## Targets and results

The block is **signed off** at release 3.0. The closure run of release 3.0, `make signoff` from a clean checkout
of commit af129db, rebuilds release 1.1, the ECO of release 1.2 and the 150 MHz grade with the netlists and routed
DEFs of their own closure runs, builds the compact derivative, and gives SIGNOFF PASS for all four; the project's
own checks pass on the four layouts (`runs/closure_3_0.rst`). `signoff run --release` on the derivative's
configuration gives SIGNOFF PASS with nothing open, as it did for the grade at release 2.0. Release 1.1 (commit 8f5912e) brought the power on the workload from 46.2 mW
(release 1.0, commit 0259ff6, not signed off because of one mutant) to 27.2 mW by clock gating. Release 1.2 holds
every target of release 1.1, and a scan capture cycle tests the gate enables. The RTL of release 1.1 stays
frozen; release 1.2's change and the grade's RTL are the patch in `eco/` (`doc/release.rst`).

| Target (specification) | Limit, 115 MHz | Release 1.2 | Compact derivative | Limit, 150 MHz grade | 150 MHz grade | Run (release 1.2 / derivative / grade) |
|---|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.70 ns | setup slack +2.008 ns in func (+2.821 ns in shift at 40 ns) | +1.768 ns in func (+2.682 ns in shift) | 6.667 ns | +0.091 ns in func (+1.175 ns in shift at 40 ns) | closure 1.2 / compact_signoff / g150_signoff |
| Hold, 50 ps uncertainty, slow / typical / fast | 0 ns | +0.198 / +0.114 / +0.060 ns in func and shift | +0.225 / +0.123 / +0.063 ns in func and shift | 0 ns | +0.297 / +0.168 / +0.080 ns in func and shift | closure 1.2 / compact_signoff / g150_signoff |
| Fabric clock hclk, asynchronous | 20.0 ns | met, crossings bounded to 8.7 ns | the same | 20.0 ns, crossings at most 6.667 ns | met, crossings bounded to 6.667 ns | closure 1.2 / compact_signoff / g150_signoff |
| Latency, last ciphertext beat to last error beat | at most 36,000 cycles, equal for all frames | 28,229 cycles in every run, spread 0 | the same | the same | 28,229 cycles, spread 0 (bench at 6.667 ns) | closure 1.2 (bench) / compact_signoff (bench) / g150_signoff (bench) |
| Decapsulation rate | at least 7,600 per second | 7,974 per second (interval 14,415 cycles) | the same | at least 10,000 per second | 10,405 per second (interval 14,415 cycles) | closure 1.2 (bench) / compact_signoff (bench) / g150_signoff (bench) |
| Power, typical corner, workload run (goal of the sign-off limits) | at most 40.0 mW | 27.2 mW at 8.70 ns | 27.3 mW at 8.70 ns | at most 40.0 mW | 35.3 mW at 6.667 ns | closure 1.2 / compact_signoff / g150_signoff |
| Port budgets | 3.9 ns in (west), 3.5 ns out (east), 10 ns AHB-Lite | met, sign-off sdc and slack checks | met | the same, in ns | met | closure 1.2 / compact_signoff / g150_signoff |
| Modes | func, and shift at 25 MHz with eight chains | both timed; eight chains of 1,121 to 1,128 flops shift; in capture every flop behind a closed gate holds and every other flop loads | the same, on the derivative's own chains | the same | the same, on the grade's own chains (`make checks`) | closure 1.2 and `make checks` / `make checks-compact` / g150_signoff and `make checks-g150` |
| Outline and abstract | near 2:1, long axis west to east | 2,323.0 x 1,176.5 um (1.97:1), 59.0% routed | 2,063.65 x 1,046.95 um (1.97:1), 65.0% at the floorplan, 74.9% routed; release 1.2's ports and pin order (sign-off frozen check), its own LEF | release 1.2's outline, pins, macros and grid | the same outline and pins (sign-off frozen check); LEF equal to release 1.2's but for the pins' antenna data; 59.2% routed | closure 1.2 / compact_signoff and `make checks-compact` / g150_signoff, `make g150-lef` |
| Die area (goal of the sign-off limits) | at most 2,740,000 um2 | 2,733,010 um2 | 2,160,538 um2, against a goal of at most 2,200,000 um2 | at most 2,740,000 um2 | 2,733,010 um2 | closure 1.2 / compact_signoff / g150_signoff |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | as specified | as specified | the same | as specified | closure 1.2 and `make checks` / compact_signoff and `make checks-compact` / g150_signoff and `make checks-g150` |
| Static IR drop per rail | 2.5% | 0.05% (0.60 mV) with feeds at a modelled 300 um chip grid | 0.054% (0.65 mV), the same model at 63 feeds a net | 2.5% | 0.06% (0.68 mV), the same model | closure 1.2 / compact_signoff / g150_signoff |
| Grid current density | technology LEF DC limits | worst wire 15.6% of its limit, worst via 1.2% | worst wire 15.6%, worst via 1.2% | the same | worst wire 17.7%, worst via 1.5% | `make checks` / `make checks-compact` / `make checks-g150` |
| Broadcast and phase-control fanout after routing | 16 loads | 15 loads at most | 14 loads at most | 16 loads | 15 loads at most | `make checks` / `make checks-compact` / `make checks-g150` |
| Clock-tree slew | 150 ps at every clock pin, at each corner and mode | 83 ps at typical (sign-off), 128.0 ps at slow (clock check) | 85 ps at typical, 123.2 ps at slow; every pin of the tree within 125.1 ps at slow and 81.7 ps at fast | the same | 82 ps at typical, 130.3 ps at slow | closure 1.2 and `make checks` / compact_signoff and `make checks-compact` / g150_signoff and `make checks-g150` |
| Size | about 32,000 cells (sign-off allows 1.5 times) | 28,039 cells after synthesis of release 1.1 | 28,015 cells after synthesis, the netlist of release 1.2's ECO reference | the same | 28,012 cells after synthesis at 6.667 ns | closure 1.2 / compact_signoff / g150_signoff |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | clean | 0, clean, 0, 0 | closure 1.2 / compact_signoff / g150_signoff |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | the same | 27 of 30, 15 of 20 | closure 1.2 / compact_signoff / g150_signoff |
| Coverage | 90% of lines and branches | 99.7% and 99.4% | 99.7% and 99.4% | the same | 99.7% and 99.4% | closure 1.2 / compact_signoff / g150_signoff |

The run "closure 1.2" is the closure run of release 1.2 (record `runs/eco_1_2.rst`), which the closure run of
release 2.0 repeats with the same routed DEF. The run "g150_signoff" is the grade's whole sign-off run, with
`make checks-g150` on the same layout (record `runs/g150_layout.rst`), which the closure run of release 2.0
repeats with the same routed DEF. The grade's clock plan and its study of release 1.2 at 6.667 ns are in
`runs/g150_study.rst` and the specification (section Speed grade of 150 MHz). The run "compact_signoff" is the
derivative's whole sign-off run with `--record`, with `make checks-compact` on the same layout (record
`runs/compact_layout.rst`, with its floorplan study and clock tree runs). Release 1.1 is recorded in
`runs/closure_1_1.rst` and its power reduction in `runs/power_1_1.rst`. Release 1.0 is recorded in
`runs/closure.rst` and stays buildable from commit 0259ff6. Fewer than 8 Horner cells would have come nearer
32,000 cells but misses the rate (see the run record "First full synthesis and the number of Horner cells").

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | CI: model tests, the unit benches, the bench, coverage and mutant checks of sign-off, the bench on the ECO's patched RTL, synthesis through global placement with the floorplan check, equivalence of the placed netlist, and the early sign-off check; then the 150 MHz grade's bench at 6.667 ns, flow through global placement with the floorplan check, equivalence and early check; and the compact derivative's flow through global placement with its floorplan check, equivalence and early check |
| `make final views` | synthesis, floorplan, placement, clock tree, routing and GDS, then the hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC) and their manifest in `build/views/` |
| `make eco-final eco-views` | release 1.2: the ECO stage on the routed layout of release 1.1, which it builds first, the ECO's GDS, and its hand-off views in `build/eco/views` |
| `make eco-synth` | the patched copy of the RTL in `build/eco/rtl` and its synthesis, the reference of the ECO's equivalence check |
| `make g150-final g150-views` | the 150 MHz grade: the patched RTL in `build/g150/rtl`, its synthesis at 6.667 ns, the layout with the grade's settings (`flow/grade_150.tcl`) through the timing and clock ECO stage, and its hand-off views in `build/g150/views` |
| `make g150-study` | the timing study: a routed layout (release 1.2's by default) timed at 6.667 ns with sign-off's parasitics, endpoint slack by path class |
| `make checks-g150` | the own checks on the grade's layout, with its power breakdown at 6.667 ns and the comparison of its LEF with release 1.2's |
| `make compact-final compact-views` | the compact derivative: the patched RTL in `build/compact/rtl`, its synthesis at 8.70 ns, the layout with the derivative's settings (`flow/compact.tcl`) through the timing ECO stage, and its hand-off views in `build/compact/views` |
| `make checks-compact` | the own checks on the derivative's layout, with its floorplan check against release 1.2's pin order, the clock tree's slew at every pin and its power breakdown |
| `make compact-congestion-picture` | the gcell edge usage of the derivative's global route after the first placement |
| `make signoff` | the layouts and views of release 1.1, the ECO of release 1.2, the 150 MHz grade and the compact derivative, their four whole sign-off runs side by side (outputs in `build/signoff/NAME.log`), then the project's own checks on the four layouts |
| `make g150-release`, `make compact-release` | the release bars on the grade's and on the derivative's configuration |
| `make picture floorplan-picture` | the placement pictures by unit, from the final layout |
| `make unit` | the unit benches of the blocks, each from zeros and from random starts |
| `make power` | power of the final layout at the typical corner over the bench's workload run, by unit and kind of cell, with the clock trees, in `build/power/breakdown.txt` |
| `make -f tb/bench.mk bench` | the top-level bench on the RTL |

The test command is `make ci`, which `.ci/run` calls after installing the Debian packages that the scripts
use. `build/` may be a link to a folder elsewhere. Each layout stage reruns only when the content of its inputs
changes.

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs the block off.
Synthesis, layout, simulation and equivalence run on the tools that `tools/README.rst` lists, and every command
and option of theirs stands in `tools/`. OpenROAD, Verilator, KLayout, Magic and Python 3 do the rest.

## Documents

* `doc/spec.rst`: the specification, with the algorithm, schedule, floorplan and clocking
* `doc/interface.rst`: ports, registers, timing, collisions and resets
* `doc/design_review.rst`: the design review and the later review cases
* `doc/integration.rst`: notes for chip integration
* `doc/verification.rst`: what is verified, how, and what is not
* `doc/checks.rst`: the project's own checks
* `doc/release.rst`: the release notes of releases 3.0, 2.0, 1.2, 1.1 and 1.0
* `eco/`: the RTL patches of release 1.2, which the 150 MHz grade's RTL also carries
* `flow/grade_150.tcl`: the flow settings of the 150 MHz grade, by stage
* `flow/compact.tcl`: the flow settings of the compact derivative, by stage
* `runs/`: the run table and the records of the runs that decided something
* `tb/pending`: the misses that stand open, with their figures (none in release 3.0)

## Known weaknesses

* `make signoff` exits with status 0 on SIGNOFF OPEN, as the command does. Only its last line says whether the
  block is signed off.
* The IR-drop figure rests on a model of the chip's grid (TopMetal2 straps every 300 um meeting the block's
  TopMetal1 straps), and on the typical-corner power of the bench's workload.
* Power leaves out glitches, since the workload is simulated without cell delays, in sign-off and in
  `make power` alike.
* The fast corner pairs the cells at -40 C with the SRAM views at -55 C, the nearest that the kit provides.
* KLayout's density rules were not run, since fill is the chip's.
* The views' SPEF is sign-off's extraction, but the timing models are written by the router's timer, which
  gives a few input setup values up to 10.5 ps more pessimistic than OpenSTA on the same parasitics. Resistance
  is nominal at both corners, in sign-off and in the views.
* The top-level bench drives test_mode high only in one reset pulse, and never scan_en. Shift mode is
  exercised by the scan shift check and one capture cycle by the scan capture check, both without delays.
  Capture is not a timed mode, and the specification gives the tester's conditions for it.
* The scan capture check takes each gate's enable from the netlist and tests that the gate and its registers
  follow it. Whether each enable is the right function is tested by the bench in functional mode only.
* Sign-off's equivalence check holds scan_en and test_mode at 0 in both configurations, so it does not see the
  ECO's change. The ECO stage's own trace of every gate's test enable and the scan capture check do.
* The clock gates that synthesis infers are not opened in reset, as the RTL's are, so in a simulation whose reset
  starts low their registers keep their start values until the enable rises. The gate-level runs of sign-off
  pass from three random starts and from all ones.
* The eight surviving mutants of release 1.2 are argued in the verification notes. Two of them (97 and 107)
  stand on an argument alone, with no run that shows them.
* The side-by-side runs of the new RTL against that of release 1.0, and the k-induction proof of the locator
  store, were run while the clock gating was written and are not kept in the repository; the locked top bench,
  the unit benches and the equivalence check are what stand.
* The timing repair stage on a routed layout (`flow/eco.tcl`) is used by the 150 MHz grade, with its clock
  tuning, and by the compact derivative; releases 1.1 and 1.2 end at routing. The functional ECO of release 1.2 is a stage of its own
  (`flow/eco_test_enable.tcl`).
* The grade's worst setup path, +0.091 ns, is scan_in[7] into the first flop of chain 7, an hclk synchronizer
  that is idle in func mode. Its 3.9 ns budget counts from the core registers' mean arrival, and it is bounded by
  the 6.667 ns crossing limit, so its slack follows the core tree's latency.
* The grade's first layout was built from release 1.1's netlist through an inherited make variable, and
  sign-off's equivalence and RTL checks passed on it, since both hold scan_en and test_mode at 0, where the
  netlists of releases 1.1 and 1.2 agree. The grade's make variables now name its own netlist; the scan capture
  check is what tells the two apart.
* The grade's LEF differs from release 1.2's in the antenna data of its pins, which follow each layout's own
  routing. A chip's antenna check must read the LEF of the grade that it places.
* The clock tuning of the grade's ECO stage matches hclk to the core registers at the slow corner. At the fast
  corner hclk is 0.048 ns early at sign-off and 0.100 ns in the clock check, which leaves out the derates.
* Inside the grade's clock tree, an sg13g2_buf_2 of the tree drives clkbuf_leaf_60_core_clk with 448.5 ps of
  slew at the slow corner (35 tree pins over 150 ps), and inside release 1.1's and 1.2's tree 23 pins exceed
  150 ps, worst 227.9 ps at sram_clock_buffer_0/A. For these layouts only the clock pins are held to 150 ps,
  which they meet; the compact derivative holds every pin of its tree.
* The derivative's clock tree stage sizes drivers up and buffers clock gates after the tree builder has
  balanced the tree, so nothing balances what they add: its core_clk register skew is 0.351 ns at the slow
  corner, against 0.268 to 0.327 ns in the trees that failed the slew check (run record Layouts of the compact
  derivative).
* The derivative's timing ECO stage may end while its repairs still change one to three nets a round within
  the 40% slew margin, provided no slew, load or fanout limit is broken on its own extraction.
* Hold into the macros is the thinnest margin of the compact derivative too, +0.063 ns at the fast corner.
* The four-state checks run their bench at 8.70 ns for both grades. They run without delays, so the period does
  not change what they show.
