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
as a low-power revision whose memory clocks are gated by their accesses;
release 1.8 repairs the ports in reset of the last two.

![Final layout of the low-power revision: standard cells coloured by unit, the spare cells in black, the eight memories, the keep-out and the pins](runs/rim_lp_layout.png)

## Release 1.8

This is release 1.8 (Hohoe-RIM releases, Release 1.8). It repairs three
faults of the RTL that the configurations built from the release 1.5 copy
share, and lays out anew the two that carry the repair: `rim_lp`, the
low-power revision of release 1.7 and the revision to integrate, in 1.2's
slot with the same LEF outline and pin order, and `rim_1rw`, the 1.6
derivative with single-port memories (design review, Faults of the ports
in reset (release 1.8); specification, Release 1.8).

- A write cut by a reset between its AW and its W landed in the next
  write. The AXI4-Lite slave now takes both halves of a write in one
  cycle: the write readies are low while it waits and rise together once
  both valids are offered, so a register write takes 6 cycles and a
  command write 8 where release 1.5 took 5 or 6 and 7 or 8 (interface,
  AXI4-Lite timing and Release 1.8).
- Every port could take a transfer in the first cycle of its domain's
  reset; each ready is now low in every cycle of the reset.
- `LANES` of 5 to 7 built silently; elaboration now stops with an error
  for any `LANES` but 4 and 8.

The repair is `eco/reset/rtl.patch` on the release 1.5 copy, applied
before each configuration's own patch, and `eco/reset/bench.patch` holds
its tests: a write cut by a reset in both orders, a check in every run that
no port takes a transfer while the logic behind it is in reset, resets
while every source offers, and the elaboration at `LANES` = 6. Each fails
on the copies without the repair (`make reset-bench-fault`,
`reset-lanes-fault`; verification plan, Release 1.8). The revision's
repair after placement now holds each port's buffer, and the derivative's
tap stage puts each memory clock buffer where a VDD rail meets the grid
(run record, The reset repair's layouts).

`make signoff THREADS=6 SIGNOFF_ARGS=--record` from a clean checkout of
commit cf165af with an empty build folder gave SIGNOFF PASS for `rim`,
`rim_spare`, `rim_eco2`, `rim_portrait`, `rim_eco1` and `rim_lp` in
3 h 25 min 14 s, and `make releases-check` found the 1.1 to 1.5 final DEFs
equal to their releases'. In that run the grade failed its proof against
the RTL under the run's load and the derivative its VDD drop (3.06%);
in the same build folder `make 1rw-signoff` at commit 37c751b (the
derivative's tap stage moves its memory clock buffers off the open rail
ends) and `make grade-signoff` then passed (run record, Sign-off of the
routed layout, Release 1.8):

    SIGNOFF PASS rim_lp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_1rw: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rim_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check stood as not applicable in that clone, which lay outside
the project's parent folder; `signoff run --only lock` passed for all
eight configurations in the development checkout.

The table gives the revision's figures from the release run. Figures for
the memories rest on their typical-only views, and the power and IR drop
on the memories' Liberty power plus the 2 and 3 mW of the requirements
and on an assumed bump map, so all of these are estimates.

| Target | Requirement | Low-power revision (1.8) | Revision, 1.7 |
|---|---|---|---|
| Power, TT, on the workload | at most 30 mW | 26.70 mW, 19.19 mW of it in the memories | 26.67 mW |
| Core clock | 888.9 ps at SS, 0.63 V, 100 C, 5% OCV | setup +20.3 ps (func, SS) | +12.3 ps |
| Hold | met at FF | +8.9 ps (func and shift, FF) | +10.0 ps |
| Memory gate enables | timed at the gate, slew within the memories' 227 ps | setup at least 442.8 ps at SS; 76.0 to 76.8 ps at the memory clock pins | 455.8 ps; 76.0 to 76.8 ps |
| Ports in reset | no port accepts a transfer while the logic behind it is in reset | every ready low from the first cycle of its domain's reset; no write cut between its halves (`reset_cut`, `reset_offer`) | open |
| AXI4-Lite clock, uncertainty | twice the `clk` period, synchronous; 27 ps and 8 ps | as 1.2: timed with `clk` | same |
| Port budgets | 450, 350, 400 and 800 ps | met; port registers within 8.4 ps of the mean arrival | 11.8 ps |
| Scan shift | 200 MHz | setup +3,544.5 ps (SS), hold +8.9 ps (FF); 16 chains, the flush passes | met |
| Clock gating | throughout | 71 clock gates, 9 of them on the memory clock pins; `clk` skew 16.6 ps at SS | 22.6 ps |
| Outline | 3:2, die at most 18,613 um2 | 166.914 x 111.51 um (18,612.6 um2); ports, pins and pin order as 1.1 | same |
| Keep-out, pin edges, layers | 25 x 25 um north-east; streams west, the rest south; M1-M7 signals, M8-M9 power | met | met |
| Static IR drop | 3% per rail | VDD 1.16%, VSS 1.16% (estimate) | 1.65%, 1.63% |
| Vt mix | SLVT at most 32%, RVT at least 30%, after routing | SLVT 9.8%, RVT 31.0%, spares counted | 13.0%, 31.0% |
| TT leakage, no activity | reported before and after the Vt recovery | standard cells 73.2 uW before, 48.4 uW after; 1.1044 and 1.0796 mW with the memories (`make lp-leakage` on the release run's layout) | 83.4 uW, 57.1 uW |
| Throughput | 35,072 beats in at most 35,136 cycles | 35,087 cycles (8 lanes); 70,159 at 4 lanes, at most 35,136 x 8 / 4 = 70,272 | same |
| Size | about 50,000 cells (estimate) | 26,283 cells synthesized, 31,274 placed with 630 spares; 4,636.0 um2, 56.8% of the core; 185,602 um of wire | 26,909; 31,995 |
| DRC, LVS | no error beyond a stock block's | 0 markers judged; LVS passes | same |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100%, 100%; 28 of 30 (27 by the design's own bench), 19 of 20 | same |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | not rebuilt on this layout (`make lp-views`) | checked on 1.7's |

The derivative `rim_1rw` from the same runs: setup +16.7 ps, hold
+8.6 ps, VDD drop 2.91% and VSS 1.92%, 76.45 mW, RVT 31.0% and SLVT
10.8%, mutants 29 of 30 and 20 of 20 (release notes, Release 1.8). Its
hand-off views were built from this layout and passed every check
(`make 1rw-views` at 37c751b in the release build).

What is open:

- The layouts of releases 1.1 to 1.5 (`rim`, `rim_eco1`, `rim_1200`,
  `rim_portrait`, `rim_spare`, `rim_eco2`) keep both faults of the ports:
  their slave can take half a write before a reset and pair its other half
  with the next write, and each ready can be high in the first cycle of its
  domain's reset. Their frozen RTL builds any `LANES` without an error.
- The sign-off's bench check runs the design descriptions' twelve runs
  (the derivative's is locked); the two reset runs stand in each extra
  bench, counted for coverage and mutants, and run in the bench targets
  and CI. The check of transfers in reset does not cover the responses.
- The revision's hand-off views were not rebuilt on this layout.
- As in release 1.7: three mutant survivors on the revision (two resets
  that no run from zeros shows, and the odd ramp macro's next-cycle
  enable, caught only by the RTL assertion), the proof against the RTL is
  not full (587 of 14,581 compare points on random runs), the edge counts
  compare totals, no bench run shifts, and the power and drop are
  estimates.
- Still open from earlier releases (release notes): typical memory views
  only, no pin swaps in the repairs, about half the estimated size,
  assertions off in the first 8 cycles, the portrait's 0.08 points of VDD
  margin, the grade's 48.3 ps of skew. Release 1.0 was not rebuilt.

Earlier releases. The 1.5 spare base and metal-only ECO (`rim_spare`,
`rim_eco2`), the 1.4 derivative (`rim_portrait`), the 1.3 grade
(`rim_1200`) and the 1.2 ECO (`rim_eco1`) stay as released; their figures
and open items are in the release notes and in the run record, Sign-off
of the routed layout. The 1.6 derivative and the 1.7 revision were
released at commits b9f88a9 and 4fa2400; this release replaces their
layouts. `make signoff` rebuilds and signs off all eight configurations
and compares the 1.1 to 1.5 final DEFs with their release runs'. The lock
of the specification's limits holds limits that the release commits of
1.0 to 1.6 lack, so `make signoff` at those commits fails its lock check
(design review, G6 and P3).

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
Release 1.8 changes no frozen file: its repair is a patch on the release
1.5 copy (`eco/reset/`), for the faults at the ports in reset that the
design review lists, and both configurations built from that copy carry
it.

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
of the placed netlist, and the release 1.5 bench with the reset repair's
patch on the revision with the locked and the conservative memory models,
the half saturation runs, the models' tests, the gate fault copies, the
edge counts and the four-state reset check, each with its fault cases; for
release 1.8 the reset runs on both repaired configurations, the
elaboration at `LANES` = 6, and the reset runs and that elaboration on the
copies without the repair. The steps run in five lanes of 4,
4, 3, 4 and 4 threads, each step with its own log under `build/ci`, and the
run ends with a table of every step's result and time. `.ci/run` on a
clean clone of commit 446e524 with an empty HOME passed all 34 steps in
16 min 48 s, within the 20 minutes that CI aims at. Other targets:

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
