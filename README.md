# Hohoe-RIM

Hohoe-RIM is the remote-interference delay estimator of a TDD base-station
baseband SoC, one hard macro per sector carrier. It correlates the uplink
samples of 64 antennas with their copies one FFT length later, accumulates the
cyclic-prefix correlation in 1,096 sample-offset bins and the per-PRB
interference power over a run of slots, and reports the delay of a distant
gNB's downlink (whole symbols and samples) and its distance on a 128-bit
report stream with an interrupt. It is built for ASAP7 at 1.125 GHz with eight
SRAM macros, from release 1.3 also as a 1.2 GHz grade in the same
footprint, and from release 1.4 also as a derivative in a 2:3 outline.

![Final layout: standard cells coloured by unit, the eight memories, the keep-out and the pins](runs/rim_layout.png)

## Release 1.4

This is release 1.4 (Hohoe-RIM releases, `doc/release.rst`). It adds a
derivative of the 1.125 GHz macro, `rim_portrait`, for SoCs that place
the macro in a column: release 1.2's function, with no RTL change and the
same synthesis, laid out in a die of 111.51 x 166.86 um (2:3, longer
north-south) with a new floorplan, power grid, placement, clock tree and
routing. The pins keep 1.1's order along each edge. The 1.125 GHz macro
(1.2) and the 1.2 GHz grade (1.3) stay as released, in the 3:2 outline.
The derivative runs the flow in a work tree of its own
(`tools/portrait.mk`, `build/portrait`); its record is the run record The
portrait derivative, and its layout picture
`runs/rim_portrait_layout.png` (the picture above is the 1.125 GHz
layout).

`make signoff THREADS=6 SIGNOFF_ARGS=--record` from a clean checkout of
commit c71bbc0 (the release commit) with an empty build folder rebuilt and
signed off four layouts, each after the project's own layout checks, and
found the 1.1, 1.2 and 1.3 final DEFs equal to their releases' after the
others were built (3 h 0 min with six threads):

    SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(record stands as not applicable because the run renewed
`runs/signoff.csv` with `--record`; the rows of the three released
configurations did not change and the derivative's were added.) On the
same build `make views views-check` (1.2), `make grade-views` and `make
portrait-views` passed. Later commits change documents, run records and
the comments at the top of two make files, no flow step, setting or
constraint. The figures below come from that run (run record, Sign-off of
the routed layout, Release 1.4).

Figures for the memories rest on their typical-only views and the IR drop
on an assumed bump map and memory powers, so both are estimates.

| Target | Requirement | Portrait derivative (1.4) | 1.2 GHz grade (1.3) | 1.125 GHz (1.2) |
|---|---|---|---|---|
| Core clock | 888.9 ps (833.3 ps for the grade) at SS, 0.63 V, 100 C, 5% OCV | setup +16.2 ps (func, SS) | +9.3 ps | +18.2 ps |
| Hold | met at FF | +9.6 ps (func and shift, FF) | +9.5 ps | +8.8 ps |
| AXI4-Lite clock | twice the `clk` period, synchronous | timed with `clk`; 20 ps clock-pin skew added between the clocks | same | same |
| Clock uncertainty | setup 27 ps, hold 8 ps | as required, 47 ps and 28 ps between the clocks | same | same |
| Port budgets | 450, 350, 400 and 800 ps | met; port registers within 6.5 ps of the mean arrival | within 13.7 ps | within 11.2 ps |
| Scan shift | 200 MHz | setup +3,566 ps (SS), hold +9.6 ps (FF) | +3,576 ps, +9.5 ps | +3,553 ps, +8.8 ps |
| Scan | full scan, 16 chains within one flop | 4,558 flops in 14 chains of 285 and 2 of 284; flush passes | same counts | same counts |
| Clock gating | throughout | 62 clock gates; `clk` skew 15.4 ps at SS | 48.3 ps | 21.5 ps |
| Outline | 3:2 (1.x), 2:3 (derivative), die at most 18,613 um2 | die 111.51 x 166.86 um (18,606.6 um2); ports and pin order held to 1.1 | 166.914 x 111.51 um (18,612.6 um2) | same as the grade |
| Keep-out, pin edges, layers | 25 x 25 um north-east; streams west, the rest south; M1-M7 signals, M8-M9 power | met | met | met |
| Static IR drop | 3% per rail | VDD 2.92%, VSS 2.26% (estimate) | 2.80%, 2.54% | 2.62%, 2.38% |
| Vt mix | SLVT at most 32%, RVT at least 30%, after routing | SLVT 11.7%, RVT 31.0%, LVT 57.3% (SLVT 26.0% before the recovery) | 14.5%, 31.0%, 54.5% | 12.2%, 30.9%, 57.0% |
| Power, TT | (not specified) | 52.77 mW | 56.19 mW | 52.60 mW |
| TT leakage | before and after the Vt recovery | standard cells 95.7 uW before, 57.6 uW after (no activity); 72.7 uW in the sign-off's workload run, 1.104 mW with the memories | 99.6 and 66.1 uW; 84.3 uW, 1.115 mW | 55.2 uW after; 69.9 uW, 1.101 mW |
| Throughput | 35,072 beats in at most 35,136 cycles | 35,087 cycles (8 lanes) | same | same |
| Size | about 50,000 cells (estimate) | 26,810 cells synthesized, 31,879 placed with taps; standard cells 4,698.8 um2, 57.2% of the core; 191,991 um of wire | 27,448; 32,614; 4,780.7 um2 | 26,810; 31,168; 4,619.8 um2 |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS passes | same | same |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30, 20 of 20 | same | same |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built from the derivative's layout and checked (`make portrait-views`); 2:3 LEF outline with 1.2's pin order on both edges; SDC slacks within 0.03 ps of sign-off | within 0.005 ps | within 0.001 ps |

What is open:

- The derivative's IR drop of 2.92% on VDD leaves 0.08 points to the
  limit on the assumed bump map. The worst point is the even ramp memory
  at the north-west corner, 40 um from the nearest VDD pads, and the drop
  comes through the M8 and M9 straps, so denser M5-M6 straps, which the
  plan allowed, were not tried. The grade's 2.80% leaves 0.2 points.
- The derivative's tap stage keeps the stream port registers within 22 ps
  of the mean, not the grade's 20 ps: the untapped tree already put them
  19.4 ps away by the stage's measure, and 20 ps left no level for bin
  bank 4. The sign-off puts them within 6.5 ps.
- The sign-off's IR check cannot read a global-route database, so the
  derivative's drop was first read on its routed layout.
- The grade's `clk` tree has 48.3 ps of skew at SS; 11 registers of the
  bin accumulator share a leaf with the clock buffers of bin banks 0 and
  1. The grade keeps three unloaded inverters, and its standard cells
  leak 20% more than 1.2's. The grade is released and was not rebuilt
  with the derivative's tap rule.
- The sign-off's proof against the RTL is not a full proof: 605 to 610 of
  14,511 compare points rest on random runs on each layout. It takes
  about 50 minutes on each of the 1.2, grade and derivative layouts.
- No layout needed an ECO after routing in 1.3 or 1.4; the ECO stage's
  second round (1.2) repairs hold only and has never been needed.
- Still open from 1.1 and 1.2: the memories have typical timing views
  only; 1,143 hold buffers sit between the stream data ports and their
  registers (1.2); the repairs after the tree run without pin swaps; the
  block is about half the estimated size (`LANES` = 8; `LANES` = 4 was run
  once outside the bench and CI); three mutants survive and change no
  output; the bench turns the RTL's assertions off for the first 8 cycles
  of the first reset; shift timing of the views in OpenSTA needs run-time
  copies of the kit's clock-gate views (integration notes, Hand-off
  views).

Earlier releases. The lock of the specification's limits now also holds
the derivative's limits, which the release commits of 1.0 (cacfeb3), 1.1
(119262c), 1.2 (bb29e64) and 1.3 (6aebbfb) lack, so `make signoff` at
those commits fails its lock check (design review, G6 and P3); their build
targets do not read the lock. `make signoff` at this release rebuilds and
signs off the 1.1 layout (`build/flow/results/asap7/rim/base`), the 1.2
ECO layout (`.../eco1`) and the 1.3 grade (`build/g1200`), and compares
their final DEFs with their release runs' (`signoff/releases.sha256`);
`make views views-check` and `make grade-views` build the 1.2 and 1.3
hand-off views. Release 1.0's layout was not rebuilt for this release.

RTL freeze: the RTL is frozen at commit 576cd62, with the outline above.
From here an RTL change needs a reason from a report, a review or a failing
test. Releases 1.0, 1.1, 1.3 and 1.4 change no RTL; release 1.2 changes it
only by the patch in `eco/`, for the interrupt that software asked for, and
the grade and the derivative are built from that patched RTL.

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
and mutant checks, and, for the 1.2 GHz grade and for the portrait
derivative, the lock and design checks, synthesis and placement, the
floorplan and scan check, the early sign-off and the equivalence of the
placed netlist. Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run on the RTL, quickly |
| `make bench-ones` | every bench run on the RTL from all ones and from random starts |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `vt`, `final` | the layout stages under `build/flow/`, each rerun only when its inputs change |
| `make signoff` | the 1.1 layout from synthesis to GDS, its own layout checks and full sign-off, while the release 1.2 ECO, the 1.2 GHz grade and the portrait derivative are built beside it; then the layout checks and full sign-off of each of those three; then the 1.1, 1.2 and 1.3 final DEFs against their releases'. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make grade-place`, `grade-cts`, `grade-final`, `grade-signoff` and the other `grade-` targets | the 1.2 GHz grade's stages and checks in `build/g1200` (variant `g1200`) |
| `make grade-views` | the grade's hand-off views under `build/g1200/views/`, checked as `make views-check` does |
| `make portrait-place`, `portrait-cts`, `portrait-final`, `portrait-signoff` and the other `portrait-` targets | the portrait derivative's stages and checks in `build/portrait` (variant `portrait`); `make portrait-floorplan-fault` and `portrait-floorplan-pin-fault` show its floorplan check and floorplan script failing on bad inputs |
| `make portrait-views` | the derivative's hand-off views under `build/portrait/views/`, checked as `make views-check` does, with the LEF's pin order against 1.2's |
| `make eco-src`, `eco-bench`, `eco-synth`, `eco-layout` | the patched copy under `build/eco/src`, its bench runs, its synthesis, and the ECO layout (variant `eco1`) |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO layout, checked by `make views-check`; `make views-check-faults` shows each check failing on a bad copy |
| `make picture-floorplan` | the layout picture above (1.1 and 1.2); `make grade-picture-floorplan` and `portrait-picture-floorplan` draw the grade's and the derivative's into `runs/rim_1200_layout.png` and `runs/rim_portrait_layout.png` |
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
