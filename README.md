# Hohoe-RIM

Hohoe-RIM is the remote-interference delay estimator of a TDD base-station
baseband SoC, one hard macro per sector carrier. It correlates the uplink
samples of 64 antennas with their copies one FFT length later, accumulates the
cyclic-prefix correlation in 1,096 sample-offset bins and the per-PRB
interference power over a run of slots, and reports the delay of a distant
gNB's downlink (whole symbols and samples) and its distance on a 128-bit
report stream with an interrupt. It is built for ASAP7 at 1.125 GHz with eight
SRAM macros, from release 1.3 also as a 1.2 GHz grade in the same
footprint, from release 1.4 also as a derivative in a 2:3 outline,
from release 1.5 as a base with spare cells that takes a change in metal
only, and from release 1.6 as a derivative with thirteen single-port
memories of another compiler in the same footprint.

![Final layout of the derivative with single-port memories: standard cells coloured by unit, the spare cells in black, the thirteen memories, the keep-out and the pins](runs/rim_1rw_layout.png)

## Release 1.6

This is release 1.6 (Hohoe-RIM releases, Release 1.6). It adds
`rim_1rw`, a derivative of the 1.125 GHz macro for an SoC whose memory
compiler offers single-port macros only in this block's sizes: thirteen
`fakeram7_128x64` memories in place of 1.x's eight, release 1.5's
function written in its RTL, and spare cells as in the spare base.
`rim_1rw` is the derivative to integrate, in 1.2's slot with the same LEF
outline and pin order. Software sees no change (interface, Release 1.6).

- The derivative's RTL is a patch of its own on the release 1.5 copy,
  with a wrapper of the single-port macro. Each memory does one access a
  cycle, and the specification fixes the cycle of every read and write so
  that none meets another, whatever the gaps in either stream. Every
  latency at the ports is release 1.5's. The release 1.5 bench passes on
  it unchanged, and a bench patch written before the RTL adds five runs
  for the memory schedules, with a memory model of our own (verification
  plan, Release 1.6).
- The layout keeps 1.1's die, core, keep-out, pins and M9 straps. Twelve
  bank macros take 12 of 13 sites, in 1.x's column pairs two deep and
  below the keep-out, and the history stands at the centre. The grid below
  M9 is denser for the memories' power, and 45 groups of spare cells hold
  every logic cell within a reach stated for its kind of region. Its run
  record is The derivative with single-port memories.
- `make signoff` builds and signs off seven layouts, in two sign-off
  lanes beside a layout lane, and compares the 1.1 to 1.5 final DEFs with
  their releases'.

`make signoff THREADS=6 SIGNOFF_ARGS=--record` from a clean checkout of
commit b9f88a9 (the release commit) with an empty build folder rebuilt the
seven layouts and signed them off in 2 h 56 min 30 s, with two sign-off
lanes of six threads beside the layout lane:

    SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_1rw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

`make releases-check` after the lanes found the 1.1 to 1.5 final DEFs
equal to their releases', and `--record` left `runs/signoff.csv` as
committed. A first release run, at commit c8099f0 with three sign-off
lanes of four threads, had passed six configurations; the grade's proof
against the RTL failed there under the load, and the lanes are two again
from commit 413f636. Every figure in the two runs' reports, apart from the checks' times, is
the same,
and the derivative's final DEF (MD5 ae6e0e28...) is the same file in
both and in the development build. `make 1rw-views` on it passed every
check at commit c8099f0, the SDC's slacks within 0.070 ps of sign-off's,
with 1.2's LEF outline and pin order. The figures below come from the
release run (run record, Sign-off of the routed layout, Release 1.6).
After it, `.ci/run` on a clean clone of commit 8597eec with an empty HOME
passed all 22 steps in 9 min 40 s.

Figures for the memories rest on their typical-only views, and the power
and IR drop on the memories' Liberty power plus the 2 mW of the
requirements and on an assumed bump map, so all of these are estimates.

| Target | Requirement | Derivative (1.6) | 1.125 GHz (1.2) |
|---|---|---|---|
| Core clock | 888.9 ps at SS, 0.63 V, 100 C, 5% OCV | setup +15.6 ps (func, SS) | +18.2 ps |
| Hold | met at FF | +9.8 ps (func and shift, FF) | +8.8 ps |
| AXI4-Lite clock, uncertainty | twice the `clk` period, synchronous; 27 ps and 8 ps | as 1.2: timed with `clk`, 47 ps and 28 ps between the clocks | same |
| Port budgets | 450, 350, 400 and 800 ps | met; port registers within 11.1 ps of the mean arrival | within 11.2 ps |
| Scan shift | 200 MHz | setup +3,560.8 ps (SS), hold +9.8 ps (FF) | +3,553.0 ps, +8.8 ps |
| Scan | full scan, 16 chains within one flop | 4,964 flops with the 90 spare flops, 4 chains of 311 and 12 of 310; flush passes | 4,558 flops, 14 of 285 and 2 of 284 |
| Clock gating | throughout | 76 clock gates; `clk` skew 19.8 ps at SS | 62; 21.5 ps |
| Outline | 3:2, die at most 18,613 um2 | 166.914 x 111.51 um (18,612.6 um2); ports, pins and pin order as 1.1 | same |
| Keep-out, pin edges, layers | 25 x 25 um north-east; streams west, the rest south; M1-M7 signals, M8-M9 power | met | met |
| Static IR drop | 3% per rail | VDD 2.90% at ramp bank 0, VSS 1.93% at bin bank 7 (estimate) | 2.62%, 2.38% |
| Vt mix | SLVT at most 32%, RVT at least 30%, after routing | SLVT 11.4%, RVT 31.0%, LVT 57.6%, spares counted | 12.2%, 30.9%, 57.0% |
| Power, TT | (not specified) | 76.46 mW, 68.32 mW of it in the memories | 52.60 mW, 45.29 mW |
| TT leakage | before and after the Vt recovery | standard cells 84.8 uW before, 56.6 uW after (no activity); 1.747 mW with the memories in the workload | 55.2 uW after; 1.101 mW in the workload |
| Throughput | 35,072 beats in at most 35,136 cycles | 35,087 cycles (8 lanes) | same |
| Size | about 50,000 cells (estimate) | 28,213 cells synthesized, 33,399 placed with 630 spares; 4,948.9 um2, 55.7% of the core; free rows 9,091 um2, 49.1% used; 209,427 um of wire | 26,810; 31,168; 4,619.8 um2, 56.8%; 181,514 um |
| DRC, LVS | no error beyond a stock block's | 0 markers judged; LVS passes | same |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30, 20 of 20 | same |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make 1rw-views` passed on the release layout; 1.2's LEF outline and pin order | checked (`make views-check`) |

The leakage figures come from `make 1rw-leakage` and the Vt mix, chains
and flush from the layout checks of `make 1rw-signoff`, on the same
layout; the free rows from its floorplan (specification, Release 1.6).

What is open:

- The derivative's VDD drop, 2.90%, keeps 0.10 points to its limit, on an
  assumed bump map and with each memory at its Liberty power plus the
  requirements' 2 mW (5.3 mW a memory in the workload).
- The sign-off's proof against the RTL is not a full proof: 586 of
  15,786 compare points on the derivative rest on 64 random runs of
  20,000 cycles (1,204 in the first release run, under more load). It
  was the derivative's longest check, 2,531 s of its 43 minutes.
- The correlation bank is built for 4 or 8 lanes only, as in 1.x, so the
  schedules' argument for 5 to 7 lanes is not shown by a run.
- One mutant survives that no port can show (verification plan, Release
  1.6).
- The DRC deck's markers in the rules that stock blocks break too rose
  from 25,816 to 95,932, mostly at the vias of the denser M7 and M8
  straps. The sign-off does not judge those rules.
- Still listed from 1.5: the spare base's spare check bounds 95% and 99%
  of the logic's distance from a group, and the 1.5 base keeps that bound;
  the derivative holds every cell.
- Still open from earlier releases (release notes): the memories have
  typical timing views only; the repairs after the tree run without pin
  swaps; the block is about half the estimated size; the bench turns the
  RTL's assertions off for the first 8 cycles of the first reset; the
  portrait derivative's IR drop leaves 0.08 points on VDD; the grade keeps
  48.3 ps of skew; the 1.5 ECO's open items. Release 1.0 was not rebuilt.

Earlier releases. The 1.5 spare base and metal-only ECO (`rim_spare`,
`rim_eco2`), the 1.4 derivative (`rim_portrait`), the 1.3 grade
(`rim_1200`) and the 1.2 ECO (`rim_eco1`) stay as released; their figures
and open items are in the release notes and in the run record, Sign-off
of the routed layout. Release 1.5 was signed off by `make signoff
THREADS=6 SIGNOFF_ARGS=--record` from a clean checkout of commit 401877a,
with SIGNOFF PASS for all six layouts in 2 h 57 min 38 s. `make signoff`
at this release rebuilds and signs off those six beside the derivative,
and compares the 1.1 to 1.5 final DEFs with their release runs'. The lock
of the specification's limits holds limits that the release commits of
1.0 to 1.5 lack, so `make signoff` at those commits fails its lock check
(design review, G6 and P3). Release 1.0's layout was not rebuilt for this
release.

RTL freeze: the RTL is frozen at commit 576cd62, with the outline above.
From here an RTL change needs a reason from a report, a review or a failing
test. Releases 1.0, 1.1, 1.3 and 1.4 change no RTL; release 1.2 changes it
only by the patch in `eco/`, for the interrupt that software asked for, and
the grade, the portrait derivative and the spare base are built from that
patched RTL. Release 1.5 changes it only by the patch in `eco/single/`, for the
single-run mode that software asked for, and makes that change on the spare
base in metal only. Release 1.6 changes no frozen file: the derivative's
RTL is a patch of its own on the release 1.5 copy, for the other
compiler's memories.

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
placed netlist; for release 1.5 the metal-only ECO configuration's lock,
design, bench, coverage and mutant checks on the copy with SINGLE, and the
spare base's lock and design checks, placement and its floorplan, scan and
spare check; for release 1.6 the derivative's lock, design, bench,
coverage and mutant checks, its four-state reset check, its memory model's
tests and the fault cases of these. The steps run in four lanes of fixed
thread counts, each with its own log under `build/ci`, and the run ends
with a table of every step's result and time. Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run on the RTL, quickly |
| `make bench-ones` | every bench run on the RTL from all ones and from random starts |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `vt`, `final` | the layout stages under `build/flow/`, each rerun only when its inputs change |
| `make signoff` | the 1.1 layout from synthesis to GDS; then the 1.2 GHz grade, the spare base, the metal-only ECO, the release 1.2 ECO, the portrait derivative and the derivative with single-port memories one after another, beside three lanes of sign-off runs (each layout's own checks and full sign-off) at `THREADS` each; then the 1.1 to 1.5 final DEFs against their releases'. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make grade-place`, `grade-cts`, `grade-final`, `grade-signoff` and the other `grade-` targets | the 1.2 GHz grade's stages and checks in `build/g1200` (variant `g1200`) |
| `make grade-views` | the grade's hand-off views under `build/g1200/views/`, checked as `make views-check` does |
| `make portrait-place`, `portrait-cts`, `portrait-final`, `portrait-signoff` and the other `portrait-` targets | the portrait derivative's stages and checks in `build/portrait` (variant `portrait`); `make portrait-floorplan-fault` and `portrait-floorplan-pin-fault` show its floorplan check and floorplan script failing on bad inputs |
| `make portrait-views` | the derivative's hand-off views under `build/portrait/views/`, checked as `make views-check` does, with the LEF's pin order against 1.2's |
| `make spare-place`, `spare-cts`, `spare-final`, `spare-signoff` and the other `spare-` targets | the spare base's stages and checks in `build/spare` (variant `spare`), with `spare-check-floorplan`, `spare-check-layout` and `spare-check-fault` for the spare check |
| `make single-src`, `single-synth`, `single-bench`, `single-bench-fault` | the copy with the SINGLE patches under `build/single/src`, its synthesis and bench runs, and the bench patch failing on the 1.2 RTL |
| `make eco2-prove`, `eco2-layout`, `eco2-layers`, `eco2-signoff` | the metal-only ECO on the spare base (variant `eco2`): the patch's proof and budget, the assignment to spares and routing, the layers report, and its sign-off; `eco2-clock-fault`, `eco2-budget-fault`, `eco2-proof-fault` and `eco2-layers-fault` show each check failing |
| `make eco2-views` | the metal-only ECO's hand-off views under `build/spare/views/`, checked as `make views-check` does, with the LEF's outline and pin order against 1.2's |
| `make 1rw-bench`, `1rw-xcheck`, `1rw-model-test`; `1rw-bench-fault`, `1rw-xcheck-fault`, `1rw-model-fault` | the release 1.5 bench and the derivative bench on the derivative's RTL with its memory model, its four-state reset check and the model's own bench, each failing on its fault case |
| `make 1rw-place`, `1rw-final`, `1rw-ir-place`, `1rw-leakage`, `1rw-signoff` and the other `1rw-` targets | the derivative's stages and checks in `build/1rw` (variant `1rw`); `make 1rw-floorplan-fault` and `1rw-spare-check-fault` show its floorplan script and spare check failing on bad inputs |
| `make 1rw-views` | the hand-off views of the derivative with single-port memories under `build/1rw/views/`, checked as `make views-check` does, with the LEF's outline and pin order against 1.2's |
| `make eco-src`, `eco-bench`, `eco-synth`, `eco-layout` | the patched copy under `build/eco/src`, its bench runs, its synthesis, and the ECO layout (variant `eco1`) |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO layout, checked by `make views-check`; `make views-check-faults` shows each check failing on a bad copy |
| `make picture-floorplan` | the 1.1 and 1.2 layout picture, `runs/rim_layout.png`; `make grade-picture-floorplan`, `portrait-picture-floorplan`, `spare-picture-floorplan` and `1rw-picture-floorplan` draw the grade's, the portrait derivative's, the spare base's and the derivative with single-port memories' (the picture above) into `runs/rim_1200_layout.png`, `runs/rim_portrait_layout.png`, `runs/rim_spare_layout.png` and `runs/rim_1rw_layout.png` |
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
