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

## Release 1.1

This is release 1.1 (Hohoe-RIM releases, `doc/release.rst`). It takes
back most of the hold buffers that release 1.0 needed, on the same frozen
RTL, outline, locked limits and Vt targets: the scan chains are ordered
again once the clock tree exists, the memories' clock taps are chosen by
the hold they leave, and the repair's hold margin comes from a measured gap
(`runs/hold_repair.rst`). `make signoff` from a clean checkout of commit
119262c ends in SIGNOFF PASS (29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults), with the project's own layout checks (floorplan,
keep-out, pins, chains, clock report, Vt mix, scan flush) passing, and
`make views views-check` passes on the same build. Later commits change
only documents and run records. The figures below come from that run
(`runs/signoff.rst`), whose layout is the one of run hold-5, and the hold
buffers from `make repair-buffers` on its netlist. Figures for the
memories rest on their typical-only views and the IR drop rests on an
assumed bump map, so both are estimates.

Release 1.0 is commit cacfeb3, signed off the same way, and its figures
are in the last column. It stays buildable from that commit: `git
checkout cacfeb3 && make signoff` rebuilds its layout from synthesis and
runs its sign-off, which was done again after the 1.1 release with the
same result (`runs/signoff.rst`).

| Target | Requirement | 1.1 measured | 1.0 measured |
|---|---|---|---|
| Core clock | 888.9 ps at SS, 0.63 V, 100 C, 5% OCV | setup +18.2 ps (func, SS) | +27.0 ps |
| Hold | met at FF | +8.9 ps (func and shift, FF) | +7.7 ps |
| AXI4-Lite clock | 1,777.8 ps, synchronous to `clk` | timed with `clk`; 20 ps clock-pin skew added between the clocks | same |
| Clock uncertainty | setup 27 ps, hold 8 ps | as required, 47 ps and 28 ps between the clocks | same |
| Port budgets | 450, 350, 400 and 800 ps | met; port registers within 11.2 ps of the mean arrival | 13.4 ps |
| Scan shift | 200 MHz | setup +3,553 ps (SS), hold +8.9 ps (FF) | +3,600 ps, +7.7 ps |
| Scan | full scan, 16 balanced chains | 4,556 flops in 16 chains of 284 and 285, ordered along the clock tree; flush passes | ordered by location |
| Hold buffers | (not specified) | 2,308 (114 on shift paths, 393 at memory inputs) | 3,857 (1,311, 1,164) |
| Clock gating | throughout | 62 clock gates; `clk` skew 20.6 ps, `axil_clk` 5.0 ps at SS | 30.0 ps, 4.1 ps |
| Outline | 3:2, longer east-west, die at most 18,613 um2 | die 166.914 x 111.51 um (18,613 um2), core 162.594 x 107.19 um; 54% at sizing, 56.7% routed | 57.5% routed |
| Keep-out | 25 x 25 um north-east, no cells, no M1-M4 | met | met |
| Pin edges | streams west; report, `irq`, AXI4-Lite south | met | met |
| Layers | signals M1-M7, power M8-M9 | met | met |
| Static IR drop | 3% per rail | VDD 2.62%, VSS 2.38% (estimate) | 2.58%, 2.38% |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 12.2%, RVT 31.0%, LVT 56.8% | 19.3%, 31.0%, 49.7% |
| Power, TT | (not specified) | 52.59 mW, of which standard cells 7.31 mW | 52.70 mW, 7.41 mW |
| TT leakage | after the Vt recovery | 1.101 mW (standard cells 69.8 uW, memories 1.031 mW) | 1.123 mW (91.8 uW) |
| Throughput | 35,072 beats in at most 35,136 cycles | 35,087 cycles (`FIGURE window_cycles`, 8 lanes) | same |
| Size | about 50,000 cells (estimate) | 26,873 cells synthesized, 31,075 placed with taps; standard cells 4,612.7 um2 | 32,664; 4,749.4 um2 |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS passes | same |
| Coverage | 90% of lines and branches | 100% and 100% | same |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | same |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built and checked (`make views-check`); SDC slacks within 0.28 ps of sign-off in both modes | within 0.06 ps |

Closed in this release: the shift-path hold buffers (114, 8.7% of 1.0's
1,311), the memory-input hold buffers that the repair before the tree left
(1,164 to 393), a hold margin with a written reason (8 ps, from the gap
between the repair's estimates and the extracted hold), and lower area,
power and leakage. `signoff/pending` is empty.

What is open:

- The bump map behind the IR-drop figure and the memories' power are
  assumptions of the specification and the flow, not SoC data, and the
  memories have typical timing views only.
- Hold at FF has 8.9 ps of margin inside the macro, and setup at SS
  18.2 ps (27.0 ps in 1.0), since the Vt recovery now spends slack on
  leakage.
- The hold buffers between the sample and PRB data ports and their
  registers (1,143) are now the largest class and were not addressed.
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
  two in the review draw (verification plan, Coverage and mutants).
- The bench turns the RTL's assertions off for the first 8 cycles of the
  first reset, because a random start can leave a domain's reset register
  at 0 before the reset pin is seen.
- Shift timing of the hand-off views in OpenSTA needs run-time copies of
  the kit's clock-gate views (integration notes, Hand-off views).

RTL freeze: the RTL is frozen at commit 576cd62, with the outline above.
From here an RTL change needs a reason from a report, a review or a failing
test. Releases 1.0 and 1.1 change no RTL.

## Build and test

The test command, which CI runs on every landing:

    make test

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the RTL bench from all-ones and random starts,
the case-file check, the four-state reset check, the layout through
placement, the floorplan and scan check, the early sign-off of the placed
design, the equivalence of the placed netlist with the RTL, and the scan
flush through all sixteen chains, and the classes of the placed netlist's
repair buffers with its chain check. Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run on the RTL, quickly |
| `make bench-ones` | every bench run on the RTL from all ones and from random starts |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `vt`, `final` | the layout stages under `build/flow/`, each rerun only when its inputs change |
| `make signoff` | the whole layout from synthesis to GDS, the project's own layout checks, and the full sign-off run |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final layout, checked by `make views-check`; `make views-check-faults` shows each check failing on a bad copy |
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
