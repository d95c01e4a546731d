# mineola-dec

mineola-dec is the Classic McEliece decapsulation decoder of a post-quantum hardware security module. It decodes
mceliece348864 ciphertexts (n = 3,488, t = 64, GF(2^12)) with Patterson's algorithm in a fixed number of cycles,
takes the expanded private key and the ciphertexts from the key store on two 64-bit AXI4-Stream inputs, and sends
the error vector and an implicit-rejection flag to the hash engine. It is one flat block in IHP SG13G2 with seven
SRAM macros, eight Horner cells and about 28,000 logic cells, with a core clock of 115 MHz (150 MHz in its speed
grade) and an AHB-Lite register interface on a 50 MHz fabric clock.

<img src="doc/layout.png" alt="Placed cells by unit" width="480">

Placed cells of release 1.2 by unit (2,323 x 1,176 um), the layout from which the 115 MHz clock ECO, its decap
configuration and that configuration's ECO of release 3.3 start. The ECO's 45 cells lie within about 80 um of the
status synchronizer, below the north edge's AHB-Lite pins.

## Targets and results

A chip takes one of three configurations of release 3.3, in which the register interface takes the BIST's levels
only as a whole, so that BIST_RESULT can no longer read bit 8 set without the failure of the run's last read:
`mineola_dec_status` at 115 MHz, `mineola_dec_150_status` at 150 MHz, and `mineola_dec_compact_status` in a die
20.9% smaller with its own LEF. Each is a functional ECO of the decap configuration of release 3.2 on the same
site, whose routed layout it keeps apart from 45 or 46 new cells and the nets they touch; its ports, pins, outline,
placement and LEF are those of its start.

Releases 1.1 (`mineola_dec`, closure run closure_1_1 at commit 8f5912e), 1.2 (`mineola_dec_eco`, closure_1_2 at
69cfb9c), 2.0 (`mineola_dec_150`, closure_2_0 at db98735), 3.0 (`mineola_dec_compact`, closure_3_0 at af129db),
3.1 (`mineola_dec_clock_eco` and `mineola_dec_150_clock_eco`, closure_3_1_clean at 6ca5075) and 3.2
(`mineola_dec_decap`, `mineola_dec_150_decap` and `mineola_dec_compact_decap`, closure_3_2 at f07b074) are
**signed off**; release 1.0 (commit 0259ff6) was not, one mutant short of the bar. The releases before 3.3 keep the
torn BIST_RESULT read. Release 3.3 is **signed off** at commit 60dabe8 (closure run closure_3_3b: `make signoff`
from a clean clone in 2 h 45 min, SIGNOFF PASS for the three ECO configurations, every own check passed on all
twelve layouts, and SIGNOFF PASS with `--release` for the three). In that run the layouts, netlists, sign-off configurations and constraints of releases 1.1 to 3.2
equalled release 3.2's closure run, so `make signoff` did not repeat their sign-off; `make signoff-all` runs all
twelve.

| Target (specification) | Limit | 115 MHz | 150 MHz | compact | Run |
|---|---|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.26 ns uncertainty | 8.70 ns (150 MHz: 6.667 ns) | +2.076 ns in func (+2.798 ns in shift) | +0.180 ns in func (+1.175 ns in shift) | +1.768 ns in func (+2.682 ns in shift) | closure_3_3b |
| Hold, 50 ps uncertainty, slow / typical / fast | 0 ns | +0.165 / +0.099 / +0.039 ns in func and shift | +0.307 / +0.167 / +0.080 ns in func and shift | +0.225 / +0.123 / +0.063 ns in func and shift | closure_3_3b |
| Fabric clock hclk, asynchronous | 20.0 ns, crossings at most one core period | met, crossings bounded to 8.7 ns | met, crossings bounded to 6.667 ns | met, crossings bounded to 8.7 ns | closure_3_3b |
| Latency, last ciphertext beat to last error beat | at most 36,000 cycles, equal for all frames | 28,229 cycles in every run, spread 0 | 28,229 cycles in every run, spread 0 | 28,229 cycles in every run, spread 0 | closure_3_3b (bench) |
| Decapsulation rate | at least 7,600 per second (150 MHz: 10,000) | 7,974 per second | 10,405 per second | 7,974 per second (interval 14,415 cycles) | closure_3_3b (bench) |
| Power, typical corner, workload run (goal of the sign-off limits) | at most 40.0 mW | 27.5 mW at 8.70 ns | 35.7 mW at 6.667 ns | 27.3 mW at 8.70 ns | closure_3_3b |
| Decap capacitance against the charge switched in one cycle (estimate from charge) | at least 5 times | 2.200 nF, 13.26 times 165.9 pF | 2.160 nF, 13.08 times 165.1 pF | 0.861 nF, 5.22 times 164.8 pF | closure_3_3b (`make checks-*status`) |
| Port budgets | 3.9 ns in (west), 3.5 ns out (east), 10 ns AHB-Lite | met, port register skew 0.130 ns (core_clk), 0.285 ns (hclk) | met, port register skew 0.076 ns (core_clk), 0.277 ns (hclk) | met, port register skew 0.134 ns (core_clk), 0.079 ns (hclk) | closure_3_3b |
| Modes | func, and shift at 25 MHz with eight chains | both timed, scan shift and scan capture pass | both timed, scan shift and scan capture pass | both timed, scan shift and scan capture pass on its own chains | closure_3_3b |
| Outline and abstract | near 2:1, long axis west to east | release 1.2's: 2,323 x 1,176.5 um, LEF byte for byte the 115 MHz decap configuration's; ports, pins, order, outline, placement and clock tree frozen but for the new cells | release 1.2's, LEF byte for byte the 150 MHz decap configuration's, frozen as at 115 MHz | 2,063.65 x 1,046.95 um (1.97:1), LEF byte for byte the compact decap configuration's, frozen as at 115 MHz | closure_3_3b |
| Die area (goal of the sign-off limits) | at most 2,740,000 um2 (compact: 2,200,000 um2) | 2,733,010 um2 | 2,733,010 um2 | 2,160,538 um2 | closure_3_3b |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | as specified | as specified | as specified | closure_3_3b |
| Static IR drop per rail | 2.5% | 0.048% (0.57 mV) | 0.059% (0.70 mV) | 0.054% (0.65 mV) with feeds at a modelled 300 um chip grid, 63 feeds a net | closure_3_3b |
| Grid current density | technology LEF DC limits | worst wire 15.7%, worst via 1.3% | worst wire 36.0%, worst via 1.6% | worst wire 16.4%, worst via 1.2% | closure_3_3b |
| Broadcast and phase-control fanout after routing | 16 loads | 15 loads at most | 15 loads at most | 14 loads at most | closure_3_3b |
| Clock slew at register and macro clock pins | 150 ps at each corner and mode | 83 ps at typical (sign-off) | 82 ps at typical (sign-off) | 94 ps at typical (sign-off) | closure_3_3b |
| Clock transition at every clock-tree pin | 150 ps at slow and fast, in func and shift | 131.4 ps at slow, 97.8 ps at fast on the flow's extraction; 141.2 and 86.6 ps on sign-off's | 131.4 ps at slow, 107.9 ps at fast on the flow's extraction; 139.1 and 95.5 ps on sign-off's | 144.3 ps at slow, 81.7 ps at fast on the flow's extraction; 145.7 and 76.6 ps on sign-off's | closure_3_3b |
| Size | about 32,000 cells (sign-off allows 1.5 times) | 28,046 cells after synthesis of the patched RTL | 28,081 cells after synthesis of the patched RTL at 6.667 ns | 28,046 cells after synthesis | closure_3_3b |
| DRC, LVS, antennas, router | clean | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | closure_3_3b |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | closure_3_3b |
| Coverage | 90% of lines and branches | 99.7% and 99.4% | 99.7% and 99.4% | 99.7% and 99.4% | closure_3_3b |

Run closure_3_3b is the closure run of release 3.3 (run record Second closure run of release 3.3). Its sign-off
runs of the three ECO configurations read the crossing row of the BIST's levels as the register interface has it,
compared every main figure with those of their record runs (status_record) and found each within 2%. The release notes hold the figures of every earlier release, the decap configurations included.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | CI: model tests, unit benches, the bench with sign-off's coverage and mutant checks, the bench on the patched RTL of releases 1.2 and 3.3, the register-interface bench of release 3.3 and its failure on the unpatched RTL, and for release 1.1, the 150 MHz grade (with its bench at 6.667 ns) and the compact derivative the flow through global placement with the floorplan check, equivalence of the placed netlist and the early sign-off check |
| `make final views` | release 1.1 from synthesis to GDS, and its hand-off views (GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC) with their manifest in `build/views/` |
| `make eco-final eco-views`, `make eco-synth` | release 1.2: the ECO stage on release 1.1's routed layout and its views in `build/eco/views`, and the synthesis of the RTL with the patches of `eco/`, which the ECO is checked against |
| `make g150-final g150-views`, `make g150-study` | the 150 MHz grade with the settings of `flow/grade_150.tcl`, through the timing and clock ECO stage, its views in `build/g150/views`, and the timing study of a routed layout (release 1.2's by default) at 6.667 ns with sign-off's parasitics |
| `make compact-final compact-views`, `make compact-congestion-picture` | the compact derivative with the settings of `flow/compact.tcl`, through the timing ECO stage, its views in `build/compact/views`, and the congestion of its first global route |
| `make clock-eco-views`, `make g150-clock-eco-views`, `make clock-eco-trial`, `make clock-eco-margins` | release 3.1: the clock ECO stage (`flow/clock_eco.tcl`) on release 1.2's or the grade's routed layout and its views in `build/clock_eco/views` or `build/g150_clock_eco/views`, its first round without routing, and the before-and-after margins (`g150-` for the grade's) |
| `make decap-views`, `make g150-decap-views`, `make compact-decap-views`, `make decap-capacitance` | release 3.2: the decap stage (`flow/decap.tcl`) on the routed layout of the 115 MHz or 150 MHz clock ECO or of the compact derivative and its views in `build/decap/views`, `build/g150_decap/views` or `build/compact_decap/views`, and the AC run that gives each decap cell's capacitance |
| `make status-views`, `make g150-status-views`, `make compact-status-views`, `make status-synth`, `make g150-status-synth`, `make status-unit` | release 3.3: the ECO stage (`flow/eco_bist_status.tcl`) on the routed layout of each decap configuration and its views in `build/status/views`, `build/g150_status/views` or `build/compact_status/views`, the synthesis of the RTL with the patches of `eco/` at 115 MHz and at 6.667 ns, which the ECOs are checked against, and the register-interface bench on the patched RTL with its crossing model |
| `make checks`, `make checks-g150`, `make checks-compact`, `make checks-clock-eco`, `make checks-g150-clock-eco`, `make checks-decap`, `make checks-g150-decap`, `make checks-compact-decap`, `make checks-status`, `make checks-g150-status`, `make checks-compact-status` | the project's own checks on every layout, or on one configuration's |
| `make signoff`, `make signoff-all`, `make status-release`, `make g150-status-release`, `make compact-status-release` | every layout and its views; the sign-off runs of the three ECO configurations of release 3.3 and of every earlier configuration whose layout or sign-off inputs differ from release 3.2's closure run, in batches of three (`build/signoff/NAME.log`), then the own checks on the twelve layouts; all twelve sign-off runs (`signoff-all`, about five hours more); and the release bars on one configuration (`decap-release`, `g150-release`, `compact-release`, `clock-eco-release` and the others for the earlier ones) |
| `make unit`, `make -f tb/bench.mk bench` | the unit benches from zeros and random starts, and the top-level bench on the RTL |
| `make power`, `make picture floorplan-picture` | power at the typical corner over the workload run, by unit and kind of cell, with the clock trees (`build/power/breakdown.txt`), and the placement pictures by unit |

The test command is `make ci`, which `.ci/run` calls after installing the Debian packages that the scripts
use. `build/` may be a link to a folder elsewhere. Each layout stage reruns only when the content of its inputs
changes. The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs the
block off. Synthesis, layout, simulation and equivalence run on the tools that `tools/README.rst` lists, and every
command and option of theirs stands in `tools/`. OpenROAD, Verilator, KLayout, Magic and Python 3 do the rest.

## Documents

* mineola-dec specification (`doc/spec.rst`): algorithm, schedule, floorplan, clocking, the grade and the derivative
* mineola-dec interface (`doc/interface.rst`): ports, registers, timing, collisions and resets
* Design review (`doc/design_review.rst`): the design review and the later review cases
* mineola-dec integration (`doc/integration.rst`): notes for chip integration
* mineola-dec verification (`doc/verification.rst`): what is verified, how, what is not, and the known weaknesses
* Own checks (`doc/checks.rst`): the project's own checks of the layouts
* mineola-dec releases (`doc/release.rst`): the release notes, status and figures of every release
* Runs (`runs/README.rst`): the run table and the records of the runs that decided something
* `tb/pending`: the open items that sign-off's lock allows, empty

## Known weaknesses

Each is described in mineola-dec verification, section Known weaknesses.

* `make signoff` exits with status 0 on SIGNOFF OPEN, as the command does, so only its last lines give the verdict.
* The IR-drop figure rests on a modelled chip grid and on the typical-corner power of the workload.
* Power leaves out glitches, because the workload is simulated without cell delays.
* The fast corner pairs the cells at -40 C with the SRAM views at -55 C, the nearest that the kit provides.
* The kit's density rules were not run, since fill is the chip's.
* The views' timing models give a few input setup values up to 10.5 ps pessimistic, and resistance is nominal.
* The top-level bench never drives scan_en and drives test_mode only in one reset pulse.
* The scan capture check does not test whether each clock gate's enable is the right function.
* Sign-off's equivalence check holds scan_en and test_mode at 0, so it does not see release 1.2's ECO.
* The clock gates that synthesis infers are not opened in reset, as the RTL's are.
* Of the eight surviving mutants, 97 and 107 stand on an argument alone, with no run that shows them.
* The side-by-side runs against release 1.0 and the locator store's k-induction proof are not kept.
* The four-state checks run without delays, at 8.70 ns for both grades.
* Releases 1.1 and 1.2 end at routing, without the timing repair stage of the grade and the derivative.
* The grade's worst setup path, +0.091 ns into an hclk synchronizer, follows the core tree's latency.
* The grade's first layout was built from release 1.1's netlist, which sign-off's equivalence and RTL checks passed.
* The grade's LEF differs from release 1.2's in the pins' antenna data.
* The grade's hclk tree is matched to the core registers at the slow corner only.
* Inside their clock trees, 23 pins of releases 1.1 and 1.2 and 35 of release 2.0 exceed 150 ps (worst 227.9, 448.5 ps),
  as released; the clock ECO configurations of release 3.1 repair them.
* Nothing balances the derivative's tree after its drivers are sized, and its core_clk skew is 0.351 ns.
* The derivative's timing ECO stage may end while it still repairs nets within its slew margin.
* Hold into the macros is the derivative's thinnest margin, +0.063 ns at the fast corner.
* At 150 MHz every core register clocks through a buf_16 that gives key bank 1 its lead back, 0.1 ns later at the
  slow corner, and the error buffers' fast leads keep 0.056 ns over their floor.
* The compact derivative's route stage gives one of two clean routed layouts from the same database (five of seven
  repeats gave release 3.0's), so a closure run matches release 3.0's routed DEF only by chance.
* Sessions with both corners and modes time clock-gated registers up to 0.3 ns late; the clock ECO measures with
  the clock check instead, but the grade's timing ECO of release 2.0 trimmed its leads in such a session.
* The clock ECOs shortened the core_clk insertion delay and thinned hold at the fast corner (+0.039 ns at 115 MHz;
  into the macros +0.121 ns at 150 MHz); the stage gives port registers no budget of their own, and judges its
  changes on scaled placement estimates that its routed rounds correct.
* The clock ECOs' frozen targets come from a trial of the first round, written after the stage's first routed runs.
* The decap capacitance is an estimate from charge against the typical corner's switched power; no dynamic drop
  was analysed, and the compact configuration meets the target of 5 times with 5.22 times.
* Sign-off's extraction and the hand-off SPEF leave out the capacitance that the decaps' plates add to the routed
  Metal1 beside them (up to 6.3 fF on a net at 115 MHz on the router's extraction, where margins move by 0.027 ns
  at most).
* `make signoff` does not repeat the sign-off (nor the grid current check) of an earlier configuration whose inputs
  equal release 3.2's closure run, whose hashes were written from a bit-for-bit rebuild of it; `make signoff-all`
  does.
* The coherence of the BIST's levels rests on each crossing within one core period and on hclk at 20 ns. The
  register-interface bench's crossing model stands for that bound, and no gate-level run shows a tear.
* The releases before 3.3 keep the torn BIST_RESULT read, and STATUS bits 0 and 1 still cross on their own.
* The ECO's 18 flops hang on hclk leaves of two depths, so hclk registers spread by up to 0.285 ns at the slow
  corner, and in the compact layout the worst clock-tree pin is at 145.7 ps of the 150 ps limit.
* Core accesses take up to 8 wait states when both crossings of the handshake are delayed near their bound.
