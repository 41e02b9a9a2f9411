# Hohoe-RIM

Hohoe-RIM is the remote-interference delay estimator of a TDD base-station
baseband SoC, one hard macro per sector carrier. It correlates the uplink
samples of 64 antennas with their copies one FFT length later, accumulates the
cyclic-prefix correlation in 1,096 sample-offset bins and the per-PRB
interference power over a run of slots, and reports the delay of a distant
gNB's downlink (whole symbols and samples) and its distance on a 128-bit
report stream with an interrupt. It is built for ASAP7 at 1.125 GHz with eight
SRAM macros.

![Final layout: standard cells coloured by unit, the eight memories, the keep-out and the pins](runs/rim_layout.png)

## Release 1.2

This is release 1.2 (Hohoe-RIM releases, `doc/release.rst`). It adds
STATUS.DETECTED and bit 3 of IRQ_ENABLE, so that software can take an
interrupt only for a report that detects a remote interferer (interface,
Register map). Software that ran on 1.1 must now write 0 to unused
IRQ_ENABLE bits and clear STATUS by writing back the bits that it read.
The change is a functional ECO on the signed-off 1.1 layout: the frozen
RTL, bench, cases and flow stay as they are, and `eco/` holds the bench
and RTL patches and the ECO's design description. The ECO stage copies the
changed cones from the patched RTL's synthesis into the routed 1.1
database, adds the two new registers as scan flops, repairs and routes the
new paths, and leaves every cell of 1.1 in place (run record, Functional ECO of release
1.2).

`make signoff` from a clean checkout of commit bb29e64 rebuilds
1.1 from synthesis, signs it off, runs the ECO on it and signs that off:
SIGNOFF PASS for both `rim` (1.1: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults) and `rim_eco1` (1.2: 30 passed, the
frozen check and the ECO's goals among them; not applicable: antenna,
rebuilt, levels, faults), with the project's own layout checks passing on
both, and `make views views-check` passes on the ECO layout. Later commits
change only documents and run records. The figures below come from that
run (run record, Sign-off of the routed layout, Release 1.2; 70 minutes
with six threads).
Figures for the memories rest on their typical-only views and the IR drop
rests on an assumed bump map, so both are estimates.

| Target | Requirement | 1.2 measured (ECO) | 1.1 measured |
|---|---|---|---|
| Core clock | 888.9 ps at SS, 0.63 V, 100 C, 5% OCV | setup +18.2 ps (func, SS) | +18.2 ps |
| Hold | met at FF | +8.8 ps (func and shift, FF) | +8.9 ps |
| AXI4-Lite clock | 1,777.8 ps, synchronous to `clk` | timed with `clk`; 20 ps clock-pin skew added between the clocks | same |
| Clock uncertainty | setup 27 ps, hold 8 ps | as required, 47 ps and 28 ps between the clocks | same |
| Port budgets | 450, 350, 400 and 800 ps | met; port registers within 11.2 ps of the mean arrival | same |
| Scan shift | 200 MHz | setup +3,553 ps (SS), hold +8.8 ps (FF) | +3,553 ps, +8.9 ps |
| Scan | full scan, 16 balanced chains | 4,558 flops in 14 chains of 285 and 2 of 284; flush passes | 4,556 in 12 of 285 and 4 of 284 |
| ECO | every 1.1 cell in place | 107 cells added, 14 removed, 2 resized, 0 moved, 229 nets rerouted | |
| Clock gating | throughout | 62 clock gates; `clk` skew 20.6 ps, `axil_clk` 4.2 ps at SS | 20.6 ps, 5.0 ps |
| Outline | 3:2, longer east-west, die at most 18,613 um2 | die 166.914 x 111.51 um (18,613 um2), core 162.594 x 107.19 um; 56.8% routed | 56.7% routed |
| Keep-out | 25 x 25 um north-east, no cells, no M1-M4 | met | met |
| Pin edges | streams west; report, `irq`, AXI4-Lite south | met | met |
| Layers | signals M1-M7, power M8-M9 | met | met |
| Static IR drop | 3% per rail | VDD 2.62%, VSS 2.38% (estimate) | same |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 12.2%, RVT 30.9%, LVT 57.0% | 12.2%, 31.0%, 56.8% |
| Power, TT | (not specified) | 52.60 mW | 52.59 mW |
| TT leakage | after the Vt recovery | 1.1011 mW | 1.1010 mW |
| Throughput | 35,072 beats in at most 35,136 cycles | 35,087 cycles (`FIGURE window_cycles`, 8 lanes) | same |
| Size | about 50,000 cells (estimate) | 26,810 cells synthesized from the patched RTL, 31,168 placed with taps; standard cells 4,619.8 um2 | 26,873; 31,075; 4,612.7 um2 |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS passes | same |
| Coverage | 90% of lines and branches | 100% and 100% (patched RTL and bench) | same |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | same |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built from the ECO layout and checked (`make views-check`); SDC slacks within 0.03 ps of sign-off in both modes | within 0.28 ps |

What is open:

- The sign-off's proof against the RTL takes 41 minutes on the ECO
  layout within a whole sign-off, and is not a full proof: 610 of 14,511
  compare points rest on 64 random runs of 20,000 cycles (1.1: 1,199 of
  14,505). With less time it fell back to a reading that cannot pair the
  registers of two-dimensional arrays and failed, so both configurations
  give their tools six times their time (run record, Functional ECO of
  release 1.2).
- The ECO stage's second round, which repairs endpoints that fail after
  routing, was not needed for this change. It repairs hold only, and was
  run once by hand with a wider margin to force repairs (387 buffers,
  no cell moved, routed clean), on a layout that was not signed off.
- 110 restructured cones of the evaluator's products were compared by
  random simulation only when the changed cones were chosen; the
  sign-off's proof of the whole ECO netlist against the patched synthesis
  covers them.
- The bump map behind the IR-drop figure and the memories' power are
  assumptions of the specification and the flow, not SoC data, and the
  memories have typical timing views only.
- Hold at FF has 8.8 ps of margin inside the macro, and setup at SS
  18.2 ps (27.0 ps in 1.0), since the Vt recovery spends slack on leakage.
- The hold buffers between the sample and PRB data ports and their
  registers (1,143) are the largest class of hold buffers and were not
  addressed.
- The repairs after the clock tree run without pin swaps, because the
  sign-off's proof against the RTL could not pair registers in the logic
  that they rebuilt.
- The memories' clock taps keep 30 ps of input setup only until the hold
  repair that follows them (design review, C1).
- The block is about half the estimated size at the largest lane count
  (`LANES` = 8): the correlation bank synthesized to 9,580 cells against
  the plan's 22,000. Nothing was added to reach a size. `LANES` = 4 was
  run once outside the bench and CI.
- Three mutants survive and change no output: one in the default draw and
  two in the review draw (verification plan, Coverage and mutants). No
  mutant of the 1.2 draw fell in the new logic.
- The bench turns the RTL's assertions off for the first 8 cycles of the
  first reset, because a random start can leave a domain's reset register
  at 0 before the reset pin is seen.
- Shift timing of the hand-off views in OpenSTA needs run-time copies of
  the kit's clock-gate views (integration notes, Hand-off views).

Earlier releases stay buildable. Release 1.1 is commit 119262c: `git
checkout 119262c && make signoff` rebuilds and signs off its layout, and
`make signoff` at this release rebuilds the same layout, byte for byte, as
the base of the ECO (`build/flow/results/asap7/rim/base`). Release 1.0 is
commit cacfeb3, rebuilt the same way with `git checkout cacfeb3 && make
signoff`, which was done after the 1.1 release with the same result.

RTL freeze: the RTL is frozen at commit 576cd62, with the outline above.
From here an RTL change needs a reason from a report, a review or a failing
test. Releases 1.0 and 1.1 change no RTL; release 1.2 changes it only by
the patch in `eco/`, for the interrupt that software asked for.

## Build and test

The test command, which CI runs on every landing:

    make test

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the RTL bench from all-ones and random starts,
the case-file check, the four-state reset check, the layout through
placement, the floorplan and scan check, the early sign-off of the placed
design, the equivalence of the placed netlist with the RTL, and the scan
flush through all sixteen chains, and the classes of the placed netlist's
repair buffers with its chain check. Beside these it applies the release
1.2 patches and runs the ECO configuration's lock, design, bench, coverage
and mutant checks. Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run on the RTL, quickly |
| `make bench-ones` | every bench run on the RTL from all ones and from random starts |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `vt`, `final` | the layout stages under `build/flow/`, each rerun only when its inputs change |
| `make signoff` | the 1.1 layout from synthesis to GDS, its own layout checks and full sign-off; then the release 1.2 ECO on it, its layout checks and its full sign-off |
| `make eco-src`, `eco-bench`, `eco-synth`, `eco-layout` | the patched copy under `build/eco/src`, its bench runs, its synthesis, and the ECO layout (variant `eco1`) |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO layout, checked by `make views-check`; `make views-check-faults` shows each check failing on a bad copy |
| `make picture-floorplan` | the layout picture above |
| `make repair-buffers` | the buffers that timing repair inserted in the final netlist, by class, and the chains traced against their record |
| `make hold-gap` | every endpoint's hold as the repair estimates it against the extracted final layout |

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each
runs are listed in `tools/README.rst`. Verilator, OpenROAD-flow-scripts with
the ASAP7 platform, Python 3 and make come with the machine's image.

## Documents

- Hohoe-RIM design specification (`doc/spec.rst`): units, arithmetic,
  pipelines, evaluation, floorplan, clocking and scan
- Hohoe-RIM interface (`doc/interface.rst`): ports, streams, registers and
  run rules
- Hohoe-RIM integration notes (`doc/integration.rst`): what the SoC
  provides and receives, and the hand-off views
- Hohoe-RIM verification plan (`doc/verification.rst`): the model, the
  cases and the bench runs
- Hohoe-RIM design review (`doc/design_review.rst`): the review findings
  and the runs that show them
- Hohoe-RIM releases (`doc/release.rst`): what each release changed, its
  contents, views and limits
- `runs/`: the table of layout runs (`runs.csv`), a record of each run that
  decided something, and the recorded sign-off figures (`signoff.csv`)
- `tools/README.rst`: the tools, their versions and the step each runs
