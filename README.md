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

## Release 1.0

This is release 1.0, the first hand-off to chip integration
(`doc/release.rst`). `make signoff` from a clean checkout of commit
cacfeb3 ends in SIGNOFF PASS (29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults), with the project's own layout checks (floorplan,
keep-out, pins, chains, clock report, Vt mix, scan flush) passing, and
`make views views-check` passes on the same build. Later commits change
only documents and run records. The figures below come from that run
(`runs/signoff.rst`), except the Vt figures before the recovery, which
come from `runs/route.rst`. Figures for the memories rest on their
typical-only views and the IR drop rests on an assumed bump map, so both
are estimates.

| Target | Requirement | Measured |
|---|---|---|
| Core clock | 888.9 ps at SS, 0.63 V, 100 C, 5% OCV | setup +27.0 ps (func, SS) |
| Hold | met at FF | +7.7 ps (func and shift, FF) |
| AXI4-Lite clock | 1,777.8 ps, synchronous to `clk` | timed with `clk`; 20 ps clock-pin skew added between the clocks |
| Clock uncertainty | setup 27 ps, hold 8 ps | as required, 47 ps and 28 ps between the clocks |
| Port budgets | 450, 350, 400 and 800 ps | met; port registers within 13.4 ps of the mean arrival |
| Scan shift | 200 MHz | setup +3,600 ps (SS), hold +7.7 ps (FF) |
| Scan | full scan, 16 balanced chains | 4,556 flops in 16 chains of 284 and 285; flush passes |
| Clock gating | throughout | 62 clock gates; `clk` skew 30.0 ps, `axil_clk` 4.1 ps at SS |
| Outline | 3:2, longer east-west, die at most 18,613 um2 | die 166.914 x 111.51 um (18,613 um2), core 162.594 x 107.19 um; 54% at sizing, 57.5% routed |
| Keep-out | 25 x 25 um north-east, no cells, no M1-M4 | met |
| Pin edges | streams west; report, `irq`, AXI4-Lite south | met |
| Layers | signals M1-M7, power M8-M9 | met |
| Static IR drop | 3% per rail | VDD 2.58%, VSS 2.38% (estimate) |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 19.3%, RVT 31.0%, LVT 49.7% |
| TT leakage | before and after the Vt recovery | 1.138 mW before, 1.123 mW after (standard cells 107.3 and 91.8 uW, memories 1.031 mW) |
| Throughput | 35,072 beats in at most 35,136 cycles | 35,087 cycles (`FIGURE window_cycles`, 8 lanes) |
| Size | about 50,000 cells (estimate) | 26,873 cells synthesized, 32,664 placed with taps |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS passes |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; review draw (seed 2) 29 of 30, 19 of 20 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built and checked (`make views-check`); SDC slacks within 0.06 ps of sign-off in both modes |

Closed in this release: the die-area goal of the locked outline, the
gate-level failure of the first layout (its case files were rewritten
while its sign-off read them; `runs/gatesim.rst`), the stop in an
evaluation followed by a bin read, the reset in every cycle of a transfer
between the clocks, hand-off constraints that any SDC timer reads, and the
floorplan picture above. `signoff/pending` is empty.

What is open:

- The bump map behind the IR-drop figure and the memories' power are
  assumptions of the specification and the flow, not SoC data, and the
  memories have typical timing views only.
- Hold at FF has 7.7 ps of margin inside the macro.
- The block is about half the estimated size at the largest lane count
  (`LANES` = 8): the correlation bank synthesized to 9,580 cells against
  the plan's 22,000. Nothing was added to reach a size. `LANES` = 4 was
  run once outside the bench and CI.
- Three mutants survive and change no output: one in the default draw and
  two in the review draw (verification plan, Coverage and mutants).
- The bench turns the RTL's assertions off for the first 8 cycles of the
  first reset, because a random start can leave a domain's reset register
  at 0 before the reset pin is seen.
- Shift timing of the hand-off views in OpenSTA needs run-time copies of
  the kit's clock-gate views (integration notes, Hand-off views).

RTL freeze: the RTL is frozen at commit 576cd62, with the outline above.
From here an RTL change needs a reason from a report, a review or a failing
test. Release 1.0 changes no RTL.

## Build and test

The test command, which CI runs on every landing:

    make test

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the RTL bench from all-ones and random starts,
the case-file check, the four-state reset check, the layout through
placement, the floorplan and scan check, the early sign-off of the placed
design, the equivalence of the placed netlist with the RTL, and the scan
flush through all sixteen chains. Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run on the RTL, quickly |
| `make bench-ones` | every bench run on the RTL from all ones and from random starts |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `vt`, `final` | the layout stages under `build/flow/`, each rerun only when its inputs change |
| `make signoff` | the whole layout from synthesis to GDS, the project's own layout checks, and the full sign-off run |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final layout, checked by `make views-check`; `make views-check-faults` shows each check failing on a bad copy |
| `make picture-floorplan` | the layout picture above |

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
- Hohoe-RIM release 1.0 (`doc/release.rst`): contents, views and limits
- `runs/`: the table of layout runs (`runs.csv`), a record of each run that
  decided something, and the recorded sign-off figures (`signoff.csv`)
- `tools/README.rst`: the tools, their versions and the step each runs
