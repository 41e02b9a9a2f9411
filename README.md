# Hohoe-RIM

Hohoe-RIM is the remote-interference delay estimator of a TDD base-station
baseband SoC, one hard macro per sector carrier. It correlates the uplink
samples of 64 antennas with their copies one FFT length later, accumulates the
cyclic-prefix correlation in 1,096 sample-offset bins and the per-PRB
interference power over a run of slots, and reports the delay of a distant
gNB's downlink (whole symbols and samples) and its distance on a 128-bit
report stream with an interrupt. It is built for ASAP7 at 1.125 GHz with eight
SRAM macros, and from release 1.3 also as a 1.2 GHz grade in the same
footprint.

![Final layout: standard cells coloured by unit, the eight memories, the keep-out and the pins](runs/rim_layout.png)

## Release 1.3

This is release 1.3 (Hohoe-RIM releases, `doc/release.rst`). It adds a
1.2 GHz grade of the macro, `rim_1200`, for SoCs whose baseband clock runs
at that rate: release 1.2's function, with no RTL change, synthesized and
laid out anew at 833.3 ps in the 1.125 GHz footprint (the same die, pins,
pin order and M9 supply pins), so that an SoC takes either grade in the
same slot. The 1.125 GHz macro stays as released in 1.2. The grade runs
the flow in a work tree of its own (`tools/grade.mk`, `build/g1200`); its
record is the run record The 1.2 GHz grade, and its layout picture
`runs/rim_1200_layout.png` (the picture above is the 1.125 GHz layout).

`make signoff THREADS=6 SIGNOFF_ARGS=--record` from a clean checkout of
commit 6aebbfb (the release commit) with an empty build folder rebuilt and signed off three layouts, each after the project's own
layout checks, and found the 1.1 and 1.2 final DEFs equal to their
releases' after the grade was built (2 h 12 min with six threads):

    SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(record stands as not applicable because the run renewed
`runs/signoff.csv` with `--record`; no figure changed.) On the same build
`make views views-check` (1.2) and `make grade-views` (the grade) passed.
Later commits change only documents, run records and one fault target.
The figures below come from that run (run record, Sign-off of the routed
layout, Release 1.3).

Figures for the memories rest on their typical-only views and the IR drop
on an assumed bump map and memory powers, so both are estimates.

| Target | Requirement | 1.2 GHz grade (1.3) | 1.125 GHz (1.2) |
|---|---|---|---|
| Core clock | 833.3 ps (grade) or 888.9 ps at SS, 0.63 V, 100 C, 5% OCV | setup +9.3 ps (func, SS) | +18.2 ps |
| Hold | met at FF | +9.5 ps (func and shift, FF) | +8.8 ps |
| AXI4-Lite clock | 1,666.6 ps (twice `clk`) or 1,777.8 ps, synchronous | timed with `clk`; 20 ps clock-pin skew added between the clocks | same |
| Clock uncertainty | setup 27 ps, hold 8 ps | as required, 47 ps and 28 ps between the clocks | same |
| Port budgets | 450, 350, 400 and 800 ps in both grades | met; port registers within 13.7 ps of the mean arrival | within 11.2 ps |
| Scan shift | 200 MHz | setup +3,576 ps (SS), hold +9.5 ps (FF) | +3,553 ps, +8.8 ps |
| Scan | full scan, 16 chains within one flop | 4,558 flops in 14 chains of 285 and 2 of 284; flush passes | same counts, other order |
| Clock gating | throughout | 62 clock gates; `clk` skew 48.3 ps at SS | 21.5 ps |
| Outline | 3:2, die at most 18,613 um2 | die 166.914 x 111.51 um (18,612.6 um2), pins and outline held to 1.1 | same |
| Keep-out, pin edges, layers | 25 x 25 um north-east; streams west, the rest south; M1-M7 signals, M8-M9 power | met | met |
| Static IR drop | 3% per rail (memories 2.14 and 3.2 mW in the grade) | VDD 2.80%, VSS 2.54% (estimate) | 2.62%, 2.38% |
| Vt mix | SLVT at most 32%, RVT at least 30%, after routing | SLVT 14.5%, RVT 31.0%, LVT 54.5% (SLVT 26.2% before the recovery) | 12.2%, 30.9%, 57.0% |
| Power, TT | (not specified) | 56.19 mW | 52.60 mW |
| TT leakage | before and after the Vt recovery | standard cells 99.6 uW before, 66.1 uW after (no activity); 84.3 uW after in the sign-off's workload run, 1.115 mW with the memories | 55.2 uW after; 69.9 uW, 1.101 mW |
| Throughput | 35,072 beats in at most 35,136 cycles | 35,087 cycles (8 lanes) | same |
| Size | about 50,000 cells (estimate) | 27,456 cells synthesized, 32,614 placed with taps; standard cells 4,780.7 um2, 57.7% of the core | 26,810; 31,168; 4,619.8 um2 |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS passes | same |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30, 20 of 20 | same |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built from the grade's layout and checked (`make grade-views`); the same LEF outline and 616 pins as 1.2; SDC slacks within 0.02 ps of sign-off | within 0.03 ps |

What is open:

- The grade's memory power (2.14 and 3.2 mW) is the specification's
  1.125 GHz assumption scaled with the clock; the IR drop of 2.80% on VDD
  leaves 0.2 points to the limit on that assumption and the assumed bump
  map. Denser M5-M6 straps were not needed and not tried.
- The grade's `clk` tree has 48.3 ps of skew at SS (1.2: 21.5 ps): 11
  registers of the bin accumulator share a leaf with the clock buffers of
  bin banks 0 and 1 and arrive up to 34 ps after the mean. The sign-off's
  clock checks pass.
- The grade's standard cells leak 20% more than 1.2's (84.3 against
  69.9 uW in the sign-off's workload run), from more SLVT cells (14.5%
  against 12.2%) and 161 um2 more cell area.
- Three inverters that drive nothing remain in the grade's layout; they
  are made after the clock tree stage that removes the other 34.
- The sign-off's proof against the RTL is not a full proof: on the grade
  605 of 14,511 compare points rest on 64 random runs of 20,000 cycles
  (1.2: 610, 1.1: 607). In the release run it took 49 minutes on the
  grade, 47 on the 1.2 layout and 18 on the 1.1 layout, so the
  configurations give their tools six times their time.
- The ECO stage's second round (release 1.2), which repairs endpoints
  that fail after routing, repairs hold only and has never been needed.
  The grade needed no ECO after routing, so none was written for it.
- Still open from 1.1 and 1.2: the memories have typical timing views
  only; 1,143 hold buffers sit between the stream data ports and their
  registers; the repairs after the tree run without pin swaps; the block
  is about half the estimated size (`LANES` = 8; `LANES` = 4 was run once
  outside the bench and CI); three mutants survive and change no output;
  the bench turns the RTL's assertions off for the first 8 cycles of the
  first reset; shift timing of the views in OpenSTA needs run-time copies
  of the kit's clock-gate views (integration notes, Hand-off views).

Earlier releases. The lock of the specification's limits now also holds
the grade's limits and the release 1.2 bench patch and design description,
which the release commits of 1.0 (cacfeb3), 1.1 (119262c) and 1.2
(bb29e64) lack, so `make signoff` at those commits fails its lock check
(design review, G6); their build targets do not read the lock. `make signoff` at this release rebuilds and signs
off the 1.1 layout (`build/flow/results/asap7/rim/base`) and the 1.2 ECO
layout (`.../eco1`) and compares their final DEFs with the 1.1 and 1.2
release runs' (`signoff/releases.sha256`); `make views views-check` builds
1.2's hand-off views. Release 1.0's layout was not rebuilt for this
release.

RTL freeze: the RTL is frozen at commit 576cd62, with the outline above.
From here an RTL change needs a reason from a report, a review or a failing
test. Releases 1.0, 1.1 and 1.3 change no RTL; release 1.2 changes it only
by the patch in `eco/`, for the interrupt that software asked for, and the
grade is built from that patched RTL.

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
and mutant checks, and the 1.2 GHz grade's lock and design checks,
synthesis and placement, floorplan and scan check, early sign-off and
equivalence of its placed netlist. Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run on the RTL, quickly |
| `make bench-ones` | every bench run on the RTL from all ones and from random starts |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `vt`, `final` | the layout stages under `build/flow/`, each rerun only when its inputs change |
| `make signoff` | the 1.1 layout from synthesis to GDS, its own layout checks and full sign-off; then the release 1.2 ECO on it, its layout checks and its full sign-off; then the 1.2 GHz grade from synthesis, its layout checks and its full sign-off; then the 1.1 and 1.2 final DEFs against their releases'. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make grade-place`, `grade-cts`, `grade-final`, `grade-signoff` and the other `grade-` targets | the 1.2 GHz grade's stages and checks in `build/g1200` (variant `g1200`) |
| `make grade-views` | the grade's hand-off views under `build/g1200/views/`, checked as `make views-check` does |
| `make eco-src`, `eco-bench`, `eco-synth`, `eco-layout` | the patched copy under `build/eco/src`, its bench runs, its synthesis, and the ECO layout (variant `eco1`) |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO layout, checked by `make views-check`; `make views-check-faults` shows each check failing on a bad copy |
| `make picture-floorplan` | the layout picture above (1.1 and 1.2); `make grade-picture-floorplan` draws the grade's into `runs/rim_1200_layout.png` |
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
