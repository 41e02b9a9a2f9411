# Hohoe-RIM

Hohoe-RIM is the remote-interference delay estimator of a TDD base-station
baseband SoC, one hard macro per sector carrier. It correlates the uplink
samples of 64 antennas with their copies one FFT length later, accumulates the
cyclic-prefix correlation in 1,096 sample-offset bins and the per-PRB
interference power over a run of slots, and reports the delay of a distant
gNB's downlink (whole symbols and samples) and its distance on a 128-bit
report stream with an interrupt. It is built for ASAP7 at 1.125 GHz with eight
SRAM macros.

![Routed layout](runs/rim_route.png)

## Status

The macro is signed off: `make signoff` from a clean checkout of commit
99e1ff3 ends in SIGNOFF PASS (as it did at d280188, with the same figures), with every check of the sign-off
command passed or not applicable, and the project's own layout checks
(floorplan, keep-out, pins, chains, clock report, Vt mix, scan flush)
passing. The figures below come from that run (`runs/signoff.rst`), except
the Vt figures before the recovery, which come from the run recorded in
`runs/route.rst`. Figures for the memories rest on their typical-only views
and the IR drop rests on an assumed bump map, so both are estimates.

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
| Outline | 3:2, longer east-west, 54% at sizing | die 166.914 x 111.51 um, core 162.594 x 107.19 um; 54% at sizing, 57.5% routed |
| Keep-out | 25 x 25 um north-east, no cells, no M1-M4 | met |
| Pin edges | streams west; report, `irq`, AXI4-Lite south | met |
| Layers | signals M1-M7, power M8-M9 | met |
| Static IR drop | 3% per rail | VDD 2.58%, VSS 2.38% |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 19.3%, RVT 31.0%, LVT 49.7% |
| TT leakage | before and after the Vt recovery | 1.138 mW before, 1.123 mW after (standard cells 107.3 and 91.8 uW) |
| Throughput | 35,072 beats in at most 35,136 cycles | 35,087 cycles (`FIGURE window_cycles`, 8 lanes) |
| Size | about 50,000 cells (estimate) | 26,873 cells synthesized, 32,664 placed with taps |
| DRC, LVS | no error beyond a stock block's | 0 markers; LVS passes |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 |

The block is about half the estimated size at the largest lane count
(`LANES` = 8): the correlation bank synthesized to 9,580 cells against the
plan's 22,000. Nothing was added to reach a size. `LANES` = 4 also passes
every bench run (at twice the cycles per beat) and would make the block
smaller still.

What is open:

- The bump map behind the IR-drop figure and the memories' power are
  assumptions of the specification and the flow, not SoC data.
- Hold at FF has 7.7 ps of margin.
- One survivor of the review draw of mutants (seed 2) needs a stop in an
  evaluation followed at once by a bin read, which the scenario format does
  not express.
- The first routed netlist failed one gate-level run from an all-ones start
  for a reason that was not found; every later layout passed all of them
  (`runs/route.rst`).

RTL freeze: the RTL is frozen at commit 576cd62, with the outline above.
From here an RTL change needs a reason from a report, a review or a failing
test.

## Build and test

The test command, which CI runs on every landing:

    make test

It runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the four-state reset check, the layout through
placement, the floorplan and scan check, the early sign-off of the placed
design, the equivalence of the placed netlist with the RTL, and the scan
flush through all sixteen chains. Other targets:

| Target | Result |
|---|---|
| `make bench` | every bench run on the RTL, quickly |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `vt`, `final` | the layout stages under `build/flow/`, each rerun only when its inputs change |
| `make signoff` | the whole layout from synthesis to GDS, the project's own layout checks, and the full sign-off run |
| `make views` | the hand-off views under `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC), checked by `make views-check` |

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
- `runs/`: the table of layout runs (`runs.csv`), a record of each run that
  decided something, and the recorded sign-off figures (`signoff.csv`)
- `tools/README.rst`: the tools, their versions and the step each runs
