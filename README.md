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
only, from release 1.6 as a derivative with thirteen single-port
memories of another compiler in the same footprint, and from release 1.7
as a low-power revision whose memory clocks are gated by their accesses.

![Final layout of the low-power revision: standard cells coloured by unit, the spare cells in black, the eight memories, the keep-out and the pins](runs/rim_lp_layout.png)

## Release 1.7

This is release 1.7 (Hohoe-RIM releases, Release 1.7). It adds `rim_lp`,
a low-power revision of the 1.125 GHz macro of release 1.5. The 1.5
sign-off read 52.74 mW at TT on the workload, 27.2 mW of it in the nine
memory clock pins, which the Liberty views charge on every edge while the
schedules access each memory in 5 to 12.5% of cycles. `rim_lp` is the
revision to integrate, in 1.2's slot with the same LEF outline and pin
order. Software sees no change (interface, Release 1.7).

- The revision's RTL is a patch of its own on the release 1.5 copy, with
  new memory wrappers. Each memory clock pin has an x4 clock gate of the
  kit inside its wrapper, sized from the kit's tables for the pin's 25 fF
  (specification, Release 1.7). Every memory enable is registered beside
  its gate from an enable that the unit computes a cycle ahead, so every
  latency at the ports is release 1.5's. The release 1.5 bench passes on
  it unchanged, with the locked memory models and with conservative
  models of our own, and fault copies with a gate a cycle late, a cycle
  early or held open fail it (verification plan, Release 1.7).
- The layout keeps 1.1's die, core, keep-out, memory sites, pins and
  grid. The gates and their enable registers stand beside the memories'
  clock pins, fixed before the tree, and the tap stage taps each gate
  with 1.x's memory-tap rule. Spare groups hold every logic cell within
  its region's reach, and the sliver beside bin bank 3 is blocked. Its
  run record is The low-power revision's layout.
- `make signoff` builds and signs off eight configurations, in two
  sign-off lanes beside a layout lane, and compares the 1.1 to 1.6 final
  DEFs with their releases'.

`make signoff THREADS=6 SIGNOFF_ARGS=--record` from a clean checkout of
commit 4fa2400 (the release commit) with an empty build folder rebuilt the
eight layouts and signed them off in 2 h 27 min 1 s, with two sign-off
lanes of six threads beside the layout lane:

    SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_1rw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

`make releases-check` after the lanes found the 1.1 to 1.6 final DEFs
equal to their releases', and `--record` added the revision's rows to
`runs/signoff.csv`. The revision's goal of at most 30 mW is met at
26.67 mW. Its final DEF (MD5 dffe84d8...) is the same file as in the
development build, and the seven released configurations' figures equal
release 1.6's run. The figures below come from the release run (run
record, Sign-off of the routed layout, Release 1.7). Before it, `.ci/run`
on a clean clone of commit 12131a0 with an empty HOME passed all 30 steps
in 8 min 30 s, and after it on commit d8ab657 in 9 min 26 s.

Figures for the memories rest on their typical-only views, and the power
and IR drop on the memories' Liberty power plus the 2 and 3 mW of the
requirements and on an assumed bump map, so all of these are estimates.

| Target | Requirement | Low-power revision (1.7) | 1.5 base (`rim_spare`) |
|---|---|---|---|
| Power, TT, on the workload | at most 30 mW (goal of this release) | 26.67 mW, 19.19 mW of it in the memories | 52.74 mW, 45.29 mW |
| Core clock | 888.9 ps at SS, 0.63 V, 100 C, 5% OCV | setup +12.3 ps (func, SS) | +15.4 ps |
| Hold | met at FF | +10.0 ps (func and shift, FF) | +8.9 ps |
| Memory gate enables | timed at the gate, slew within the memories' 227 ps | setup at least 455.8 ps at SS on the final layout; 76.0 to 76.8 ps at the memory clock pins | bin enables 16.3 to 52.1 ps; 89.9 to 140.3 ps |
| AXI4-Lite clock, uncertainty | twice the `clk` period, synchronous; 27 ps and 8 ps | as 1.2: timed with `clk` | same |
| Port budgets | 450, 350, 400 and 800 ps | met; port registers within 11.8 ps of the mean arrival | met |
| Scan shift | 200 MHz | setup +3,524.0 ps (SS), hold +10.0 ps (FF); 16 chains, the flush passes | met |
| Clock gating | throughout | 71 clock gates, 9 of them on the memory clock pins; `clk` skew 22.6 ps at SS | 62; 15.6 ps |
| Outline | 3:2, die at most 18,613 um2 | 166.914 x 111.51 um (18,612.6 um2); ports, pins and pin order as 1.1 | same |
| Keep-out, pin edges, layers | 25 x 25 um north-east; streams west, the rest south; M1-M7 signals, M8-M9 power | met | met |
| Static IR drop | 3% per rail | VDD 1.65%, VSS 1.63%, at two tap buffers near the core's centre (estimate) | 2.53%, 2.39% |
| Vt mix | SLVT at most 32%, RVT at least 30%, after routing | SLVT 13.0%, RVT 31.0%, spares counted | met |
| TT leakage | before and after the Vt recovery | standard cells 83.4 uW before, 57.1 uW after (no activity) | 89.3 uW, 54.3 uW |
| Throughput | 35,072 beats in at most 35,136 cycles | 35,087 cycles (8 lanes); 70,159 at 4 lanes, at most 35,136 x 8 / 4 = 70,272 | same |
| Size | about 50,000 cells (estimate) | 26,909 cells synthesized, 31,995 placed with 630 spares; 4,704.0 um2, 57.2% of the core; 183,546 um of wire | 31,966 placed; 4,706.8 um2 |
| DRC, LVS | no error beyond a stock block's | 0 markers judged; LVS passes | same |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100%, 100%; 27 of 30 (28 with the half saturation runs), 19 of 20 | 100%, 100%; 29 of 30, 20 of 20 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make lp-views` passed on the release layout in 3 min 50 s; 1.2's LEF outline and pin order | checked |

The leakage figures come from `make lp-leakage`, the memory gate enables
and slews from `make lp-memory-clocks` and the Vt mix, chains and flush
from the layout checks of `make lp-signoff`, on the same layout in
development. The 1.5 column is the spare base's sign-off in the same
release run, its leakage from its own run record (run record, The spare-cell
base), and its memory enables and slews from the same memory clock report
on its final layout.

What is open:

- The sign-off's mutant draw keeps three survivors on the revision. Two
  are the resets of the ramp's `stage_flag` and of the history's write
  enable register, which no run from a start of zeros can show. The
  third holds the odd ramp macro's next-cycle enable high, so its gate
  opens in every cycle and its only data effect is a write of an unused
  word. The project's bench catches it on the enable assertion, but the
  sign-off's mutant runs simulate a netlist of the RTL without the
  assertions (verification plan, Release 1.7).
- The sign-off's proof against the RTL is not a full proof: about 590 of
  14,587 compare points rest on random runs, as in 1.x.
- The edge counts compare totals, so a gate a cycle late or early is shown
  by the wrapper assertions only. No bench run shifts, so the memories
  with `scan_en` high are not simulated.
- The skew of `clk` rose from 15.6 to 22.6 ps at SS, which the sign-off
  bounds only at the port registers. The tap rule's 30 ps floor no longer
  binds, since every memory input keeps more than 280 ps.
- Still open from earlier releases (release notes): the memories have
  typical timing views only; the repairs after the tree run without pin
  swaps; the block is about half the estimated size; the bench turns the
  RTL's assertions off for the first 8 cycles of the first reset; the
  1.6 derivative's VDD drop keeps 0.10 points; the portrait derivative's
  0.08 points; the grade keeps 48.3 ps of skew. Release 1.0 was not
  rebuilt.

Earlier releases. The 1.6 derivative (`rim_1rw`), the 1.5 spare base and
metal-only ECO (`rim_spare`, `rim_eco2`), the 1.4 derivative
(`rim_portrait`), the 1.3 grade (`rim_1200`) and the 1.2 ECO (`rim_eco1`)
stay as released; their figures and open items are in the release notes
and in the run record, Sign-off of the routed layout. Release 1.6 was
signed off by `make signoff THREADS=6 SIGNOFF_ARGS=--record` from a clean
checkout of commit b9f88a9, with SIGNOFF PASS for all seven layouts in
2 h 56 min 30 s. `make signoff` at this release rebuilds and signs off
those seven beside the revision, and compares the 1.1 to 1.6 final DEFs
with their release runs'. The lock of the specification's limits holds
limits that the release commits of 1.0 to 1.6 lack, so `make signoff` at
those commits fails its lock check (design review, G6 and P3). Release
1.0's layout was not rebuilt for this release.

RTL freeze: the RTL is frozen at commit 576cd62, with the outline above.
From here an RTL change needs a reason from a report, a review or a failing
test. Releases 1.0, 1.1, 1.3 and 1.4 change no RTL; release 1.2 changes it
only by the patch in `eco/`, for the interrupt that software asked for, and
the grade, the portrait derivative and the spare base are built from that
patched RTL. Release 1.5 changes it only by the patch in `eco/single/`, for the
single-run mode that software asked for, and makes that change on the spare
base in metal only. Release 1.6 changes no frozen file: the derivative's
RTL is a patch of its own on the release 1.5 copy, for the other
compiler's memories. Release 1.7 changes no frozen file either: the
revision's RTL is a patch of its own on the release 1.5 copy, for the
memory clock power that the release 1.5 sign-off's power report showed.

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
tests and the fault cases of these, and its placement, the floorplan, scan
and spare check, the early sign-off and the equivalence of the placed
netlist; for release 1.7 the revision's lock, design, bench, coverage and
mutant checks with the half saturation runs, its placement, the floorplan,
scan, spare and memory gate check, the early sign-off and the equivalence
of the placed netlist, and the release 1.5 bench on the revision with the
locked and the conservative memory models, the half saturation runs, the
models' tests, the gate fault copies, the edge counts and the four-state
reset check, each with its fault cases. The steps run in five lanes of 4,
4, 3, 4 and 4 threads, each step with its own log under `build/ci`, and the
run ends with a table of every step's result and time. `.ci/run` on a
clean clone of commit 672995c with an empty HOME passed all 33 steps in
18 min 12 s, within the 20 minutes that CI aims at, with other layout runs
on the machine (verification plan, Checks on every landing). Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run on the RTL, quickly |
| `make bench-ones` | every bench run on the RTL from all ones and from random starts |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `vt`, `final` | the layout stages under `build/flow/`, each rerun only when its inputs change |
| `make signoff` | the 1.1 layout from synthesis to GDS; then the 1.2 GHz grade, the spare base, the metal-only ECO, the release 1.2 ECO, the portrait derivative, the derivative with single-port memories and the low-power revision one after another, beside two lanes of sign-off runs (each layout's own checks and full sign-off) at `THREADS` each; then the 1.1 to 1.6 final DEFs against their releases'. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `make signoff-lanes` lists the lanes and checks their plan |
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
| `make lp-bench`, `lp-bench-conservative`, `lp-bench-extra`, `lp-edges`, `lp-xcheck`, `lp-model-test`; `lp-gate-faults`, `lp-bench-extra-fault`, `lp-edges-fault`, `lp-xcheck-fault`, `lp-model-fault`, `lp-cases-fault` | the release 1.5 bench on the low-power revision's RTL with the locked and with the conservative memory models, its half saturation runs, the memory clocks' edge counts, its four-state reset check and the models' own benches, each failing on its fault cases |
| `make lp-place`, `lp-cts`, `lp-final`, `lp-memory-clocks`, `lp-leakage`, `lp-signoff` and the other `lp-` targets | the revision's stages and checks in `build/lp` (variant `lp`); `make lp-memory-clocks-fault`, `lp-check-floorplan-fault`, `lp-spare-check-fault` and `lp-equivalence-fault` show its memory clock report, floorplan check, spare check and equivalence proof failing on bad inputs |
| `make lp-views` | the low-power revision's hand-off views under `build/lp/views/`, checked as `make views-check` does, with the LEF's outline and pin order against 1.2's |
| `make eco-src`, `eco-bench`, `eco-synth`, `eco-layout` | the patched copy under `build/eco/src`, its bench runs, its synthesis, and the ECO layout (variant `eco1`) |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) from the ECO layout, checked by `make views-check`; `make views-check-faults` shows each check failing on a bad copy |
| `make picture-floorplan` | the 1.1 and 1.2 layout picture, `runs/rim_layout.png`; `make grade-picture-floorplan`, `portrait-picture-floorplan`, `spare-picture-floorplan` and `1rw-picture-floorplan` draw the grade's, the portrait derivative's, the spare base's and the derivative with single-port memories' into `runs/rim_1200_layout.png`, `runs/rim_portrait_layout.png`, `runs/rim_spare_layout.png` and `runs/rim_1rw_layout.png`; `make lp-picture-floorplan` the low-power revision's (the picture above), `runs/rim_lp_layout.png` |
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
