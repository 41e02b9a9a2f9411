The low-power revision's layout
===============================

Release 1.7 adds ``rim_lp``, a revision of the release 1.5 macro whose
nine memory clock pins are gated by their access enables (specification,
Release 1.7). This record covers each layout run of the revision that
decided something. Every run used six threads (``THREADS=6``, ``-j 6``)
in the development build ``build/lp``. Timing before routing is the
flow's own estimate and is marked so. Routed figures come from the
sign-off command on the extracted layout, and each names the sign-off
folder that holds it.

How the revision is laid out
----------------------------

``tools/lp_layout.mk`` runs the flow of ``tools/flow.mk`` in its own work
tree, ``build/lp``, as flow variant ``lp`` with the settings
``flow/lp.mk``. The RTL is the revision's copy under ``build/lp/src``,
synthesized by the frozen design's script with 1.x's constraints. Those
constraints name no memory clock net or pin, only the memories' library
cells for their derate, so the revision needs no constraint file of its
own.

The layout is built as the spare base's:

* ``flow/floorplan_lp.py`` takes 1.1's die, core, keep-out, pin sites,
  M9 straps and bump map from the 1.125 GHz plan and places the memories
  by 1.1's rules, as the spare base does. It then finds the slivers of
  rows behind a memory that end at the keep-out less than a pin channel
  from its halo, with the derivative's rule, and ``flow/floorplan_1rw.tcl``
  blocks them and cuts their rows.
* ``flow/lp_memory_gates.tcl`` runs before global placement. It finds
  each memory clock gate by query, as the clock gate whose output drives a
  memory's clock pin, and its enable register through the inverter at the
  register's QN. Each gate takes the free site nearest its memory's clock
  pin on the memory's side of the pin channel (its halo and 2 um of room),
  and its enable register the free site nearest the gate in the same
  strip. Both are fixed. The inverter is left to the placer, since the
  repairs may size it.
* The spare groups are inserted after global placement as in the spare
  base, with the derivative's reach of 33.5 um setting the grid and the
  cover groups.
* The tap stage (``RIM_MEMORY_GATES`` in ``flow/pre_cts.tcl`` and
  ``flow/post_cts.tcl``) takes each gate's clock pin off the clock net in
  place of the memory's, so the memory keeps the one short gated net. The
  memory's tap buffer then drives the gates' clock pins, on the level
  that 1.x's rule chooses, with the gates' enables among the memory's
  inputs for the 30 ps setup floor and the spare base's bounds on the
  registers that a tap moves.

Run 1: the first placement
--------------------------

On a draft of the RTL patch the first placement stopped in the gate
placement::

  Error: global_place.tcl, 5 memory gates: the enable of u_bins.u_bank[0].u_sram.u_cg.u_icg does not come from a register

Every register maps to a flop with QN only, so the enable register drives
the gate through an inverter. The script now walks through buffers and
inverters to the register. The floorplan and scan check then failed on
the gates' test enables, which the RTL ties low::

  FAIL  scan         scan_en reaches 4656 of 4656 flop SE pins and 62 of 71 clock-gate test enables through buffers only (8 buffer levels)

``scripts/check_floorplan.py --memory-gates`` now takes the gates that
drive a memory clock pin out of that rule and requires their test enable
tied low. ``make lp-check-floorplan-fault`` moves bin bank 0's gate onto
``scan_en`` in a copy of the placed layout, and the check fails as it
must::

  FAIL  scan         9 memory clock gates, 8 of them with the test enable tied low, not u_bins.u_bank[0].u_sram.u_cg.u_icg

Run 2: the layout of the revision's RTL
---------------------------------------

Synthesis of the committed RTL gave 26,917 cells and 4,568 registers,
against 27,091 and 4,559 for release 1.5's copy: nine enable registers and
nine memory gates more. The 174 cells fewer come from ``u_corr`` and
``u_peak``, whose RTL is unchanged, while ``u_seq``, ``u_bins`` and
``u_ramp`` grew by 15 to 56 cells (``build/lp/synth/units.txt``)::

  unit        cells    logic   buffer register clock gate    macro
  u_rsum       4357     2559      973      814       10        1
  u_bins       1188      605      336      233        9        5
  u_ramp       1878      871      532      467        6        2
  total       26917    15820     6450     4568       71        8

The floorplan came out with 1.1's memory sites and blocked the one
sliver it found::

  floorplan: sliver beside u_bins.u_bank[3] blocked, 136.494 86.510 141.914 109.350 (5.42 x 22.84 um)

The gate placement (``3_3_place_gp.log``) put every gate within 3.6 um of
its memory's clock pin, and every enable register one row from its gate::

  memory gates: u_bins.u_bank[0].u_sram.u_cg.u_icg at (66.474, 108.810), 2.252 um from u_bins.u_bank[0].u_sram.u_macro/clk; enable register u_bins.u_bank[0].u_sram.enable$_SDFF_PP0_ at (66.474, 108.540)
  memory gates: u_bins.u_bank[4].u_sram.u_cg.u_icg at (144.720, 83.970), 3.444 um from u_bins.u_bank[4].u_sram.u_macro/clk; enable register u_bins.u_bank[4].u_sram.enable$_SDFF_PP0_ at (144.018, 83.700)
  memory gates: u_rsum.u_hist.u_wcg.u_icg at (75.870, 57.240), 3.546 um from u_rsum.u_hist.u_macro/wclk; enable register u_rsum.u_hist.write_enable_q$_SDFF_PP0_ at (75.276, 56.970)
  memory gates: u_rsum.u_hist.u_rcg.u_icg at (75.978, 57.510), 3.312 um from u_rsum.u_hist.u_macro/rclk; enable register u_rsum.u_hist.read_enable_q$_SDFF_PP0_ at (75.276, 57.780)
  memory gates: 9 gates and their enable registers fixed

The spare insertion placed 38 grid groups and 7 cover groups, three of
them in the north band's pin channels::

  spares: 8995 um2 of free rows, one group per 250 um2, group 3.510 x 0.540 um, 1.793 um2
  spares: grid pitch 16.200 um from the reach of 33.5 um, 38 groups (36 for one per 250 um2 of free rows), 32 grid points without a free site
  spares: 45 groups, 630 cells, 90 flops (6 groups on both clocks), 80.7 um2
  scan stitch: 4658 flops in 16 chains of 291 to 292

At placement setup was +22.9 ps at SS and hold +1.4 ps at FF, with no
negative endpoint (flow estimate, ideal clocks). The tightest stages are
1.x's arithmetic (``u_corr.beat_q`` to ``qi_q`` 22.9 ps,
``u_peak.best_metric`` to ``product_best`` 23.8 ps), and the tightest
enable register's input, from ``u_peak.state`` to a bin bank's enable
register, had 34.2 ps. Every memory input had more than 360 ps
(``build/lp/timing/place/memories_slow.txt``), because the enables now
come from the registers beside the gates and the bins' read port finds
the bank and row in the request cycle. The tightest memory path is the
history's read data into the running sum, at 51.7 ps.

The floorplan and scan check and the spare check passed on
``3_place.def``, every memory clock gate with its test enable tied low::

  PASS  scan         9 memory clock gates, 9 of them with the test enable tied low
  PASS  reach        26816 cells in the free rows, every one within 16.8 um of a group (farthest u_corr._12246_ at 16.5 um)
  PASS  reach        2343 cells in the pin channels, every one within 33.5 um of a group (farthest hold2983 at 24.5 um)
  PASS  reach        7 cells in the slivers, every one within 33.5 um of a group (farthest u_peak._13313_ at 7.5 um)
  PASS  reach        0 cells in 1 blocked slivers

``make lp-spare-check-fault`` offers the check a record without the
groups in the pin channels and one without the grid group whose loss
leaves a free row farthest from a group, and both fail as they must::

  FAIL  reach        2399 cells in the pin channels, every one within 33.5 um of a group (farthest u_bins.u_bank[3].u_sram.u_cg.u_icg at 57.7 um), 384 beyond
  FAIL  reach        26830 cells in the free rows, every one within 16.8 um of a group (farthest output672 at 29.8 um), 31 beyond

The first tree
~~~~~~~~~~~~~~

The tree stage built ``clk`` with 4,356 sinks and ``axil_clk`` with 302.
The tap stage took every memory's gates three to five levels above a
register leaf, on the level with the least hold violation in all while its
inputs and gate enables kept 318 to 503 ps of setup, and no trial moved a
register of ``clk`` by more than 5.6 ps (``4_1_cts.log``)::

  memory clock level: u_bins.u_bank\[3\].u_sram.u_macro from clknet_leaf_4_clk, 3 levels above clknet_leaf_55_clk, hold violation -23822 ps in all, input setup 402.8 ps
  memory clock level: u_rsum.u_hist.u_macro from clknet_leaf_0_clk, 4 levels above clknet_leaf_46_clk, hold violation -9213 ps in all, input setup 398.9 ps

The stage ended at +4.2 ps setup and +8.0 ps hold (placement parasitics).
Before anything else changed, ``make lp-memory-clocks`` read the tree of
the revision and the spare base's tree
(the release 1.6 run's build of it) with propagated clocks,
setup at SS and hold at FF, placement parasitics
(``build/lp/clocks/memories_4_cts/summary.txt``):

.. list-table:: Memory enables and taps at the first tree (ps)
   :header-rows: 1

   * - Memory clock pin
     - 1.5 enable setup / hold
     - 1.5 other inputs setup / hold
     - Gate enable setup / hold
     - Memory enable setup / hold
     - Other inputs setup / hold
     - Tap at gate / pin, 1.5 pin
     - Slew at pin, 1.5
   * - bin bank 0 ``clk``
     - 10.9 / 28.7
     - 32.7 / 11.7
     - 521.9 / 126.0
     - 633.2 / 16.8
     - 374.3 / 37.8
     - 122.1 / 210.2, 260.4
     - 77.9, 174.5
   * - bin bank 1 ``clk``
     - 12.5 / 12.1
     - 50.2 / 14.2
     - 487.2 / 143.0
     - 599.5 / 30.9
     - 373.8 / 38.0
     - 121.1 / 208.1, 280.4
     - 77.0, 140.1
   * - bin bank 2 ``clk``
     - 24.4 / 18.4
     - 13.5 / 18.2
     - 520.5 / 127.3
     - 629.3 / 18.8
     - 387.8 / 26.3
     - 119.1 / 205.6, 221.0
     - 77.8, 135.8
   * - bin bank 3 ``clk``
     - 41.7 / 23.4
     - 9.1 / 21.2
     - 497.7 / 126.4
     - 599.1 / 21.1
     - 414.4 / 20.9
     - 155.7 / 237.3, 217.6
     - 76.8, 128.5
   * - bin bank 4 ``clk``
     - 38.5 / 24.4
     - 40.1 / 29.0
     - 483.5 / 132.8
     - 583.4 / 28.3
     - 397.3 / 27.5
     - 156.1 / 236.1, 256.7
     - 76.7, 152.9
   * - ramp even ``clk``
     - 148.9 / 36.4
     - 409.5 / 26.9
     - 490.9 / 131.7
     - 590.0 / 27.3
     - 455.4 / 19.6
     - 158.3 / 237.7, 198.4
     - 77.6, 181.2
   * - ramp odd ``clk``
     - 118.5 / 51.1
     - 403.9 / 17.2
     - 508.8 / 120.0
     - 579.6 / 30.6
     - 416.3 / 18.3
     - 104.1 / 200.1, 190.8
     - 77.6, 165.5
   * - history ``wclk``
     - 578.8 / 27.3
     - 340.6 / 13.9
     - 520.3 / 122.2
     - 619.6 / 17.6
     - 408.2 / 9.3
     - 107.5 / 187.5, 183.1
     - 76.8, 164.9
   * - history ``rclk``
     - 578.9 / 27.2
     - 340.6 / 13.9
     - 520.4 / 122.2
     - 619.7 / 17.6
     - 408.2 / 9.3
     - 107.5 / 187.5, 183.2
     - 76.9, 165.0

Every gate enable kept at least 483.5 ps of setup and 120.0 ps of hold.
The enable registers stand one row from their gates, so each enable path
is the register's clock-to-output and a short net. In 1.5 the bin enables were the tightest memory inputs, 10.9 to
41.7 ps. The gate's delay, from its clock pin to the memory's, was 79 to
96 ps, and the rising slew at every memory clock pin 76.7 to 77.9 ps at
SS, within the memories' 227 ps. ``make lp-memory-clocks-fault`` swaps bin
bank 0's gate to the x1 gate in a copy of the tree's database, and the
check fails as it must::

  Error: lp_memory_report.tcl, 111 memory clocks: rising slew over 227 ps at u_bins.u_bank[0].u_sram.u_macro/clk 289.9 ps

The project's clock report at the tree read 22.8 ps of ``clk`` skew at SS
(1.5 at its tree: 12.5 ps), with the port registers within 8.5 ps of the
mean and ``axil_clk`` 8.9 ps from ``clk``'s mean. The taps moved no
register by more than 5.6 ps, so the spread is the tree's own: the latest
registers are the bins' data, write and port registers under the north
band and ``u_peak``'s sum registers behind their gates.

Routing and the Vt recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing used 15.32% of the resources with no overflow on any
layer. Its repair reached +3.2 ps setup, at ``u_peak.u_best_gate``'s
enable, a register bank's gate, and +10.3 ps hold with 519 hold buffers
(global-route estimate). Setup was nearly met and nothing overflowed, so
detailed routing went ahead. It was clean from its fifth iteration on, with
183,546 um of wire and 289,021 vias. The Vt recovery moved 9,218 cells to
RVT and 3,176 from SLVT to LVT, for RVT 31.0% and SLVT 13.0%, at +9.7 ps
setup and +10.1 ps hold by its own extraction. No endpoint failed after
routing, so the ECO stage had nothing to do.

``make lp-leakage`` read the leakage at TT with no activity before and
after the recovery:

.. list-table:: Leakage at TT, no activity (mW)
   :header-rows: 1

   * - Stage
     - Sequential
     - Combinational
     - Clock
     - Memories
     - Total
   * - Routed (``5_3_fillcell``)
     - 0.0161
     - 0.0662
     - 0.0011
     - 1.0312
     - 1.1146
   * - After the recovery (``6_final``)
     - 0.0161
     - 0.0399
     - 0.0011
     - 1.0312
     - 1.0883

The standard cells went from 83.4 to 57.1 uW (spare base: 89.3 to
54.3 uW). The nine gates are RVT, as the RTL instantiates them, and the
recovery leaves clock gates alone.

The layout check and the spare check passed on the routed and final
layouts (``make lp-check-layout``)::

  PASS  reach        0 cells in 1 blocked slivers
  PASS  untouched    630 of 630 spares at their recorded site, master and orientation

The sign-off's ``slack`` and ``electrical`` checks
(``build/signoff/lp_quick``) passed at +12.3 ps setup at SS and +10.0 ps
hold at FF.

Whole sign-off in development
-----------------------------

``make lp-signoff THREADS=6`` ran the project's own checks on run 2's
layout, which passed: the floorplan and scan check with the memory gates
and the spare check on the final layout; the extracted clock report
(``clk`` skew 22.5 ps at SS and 14.9 ps at FF, port registers within
8.2 ps of the mean, ``axil_clk`` 5.6 ps from ``clk``'s mean); the memory
clock report beside the spare base's final layout (the release 1.6 run's,
copied into ``build/spare``); and the Vt mix (RVT
31.0%, SLVT 13.0%). Then ``signoff run signoff/rim_lp.toml -j 6``
(``build/signoff/rim_lp``) took 21 min, nothing else heavy beside it::

  SIGNOFF FAIL rim_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` has no rows for ``rim_lp``
yet, and the release run writes them with ``--record``. Every design,
function, layout and timing check passed. The frozen check found no
change to the ports, pins, pin order and outline of the 1.1 final layout.
``equiv`` and ``rtl`` passed with ``scan_en`` at 0, ``rtl`` with 592 of
14,587 compare points on random runs. The goals check passed all three,
the power goal at 26.666 mW (at most 30), the window at 35,087 cycles and
the die at 18,613 um2.

The memory clocks on the final layout, by the project's report with its
own extraction (``build/lp/clocks/memories_6_final/summary.txt``), beside
the spare base's final layout:

.. list-table:: Memory enables at the final layout (ps, setup at SS / hold at FF)
   :header-rows: 1

   * - Memory clock pin
     - 1.5 enable
     - Gate enable
     - Memory enable
     - Other inputs, 1.5 / revision (setup)
     - Slew at pin, 1.5 / revision
   * - bin bank 0 ``clk``
     - 31.0 / 42.0
     - 482.8 / 136.3
     - 591.5 / 28.0
     - 28.4 / 294.9
     - 104.9 / 76.8
   * - bin bank 1 ``clk``
     - 22.7 / 31.4
     - 463.2 / 146.1
     - 572.3 / 38.1
     - 54.2 / 297.4
     - 93.8 / 76.2
   * - bin bank 2 ``clk``
     - 16.3 / 46.0
     - 484.7 / 134.1
     - 594.1 / 25.8
     - 14.6 / 303.6
     - 94.2 / 76.8
   * - bin bank 3 ``clk``
     - 52.1 / 32.3
     - 455.8 / 136.6
     - 558.5 / 31.5
     - 14.2 / 280.7
     - 89.9 / 76.0
   * - bin bank 4 ``clk``
     - 45.6 / 39.4
     - 470.2 / 132.1
     - 572.3 / 27.2
     - 22.6 / 314.1
     - 100.3 / 76.2
   * - ramp even ``clk``
     - 90.5 / 52.2
     - 456.7 / 140.0
     - 557.4 / 35.7
     - 349.9 / 352.9
     - 107.9 / 76.6
   * - ramp odd ``clk``
     - 63.9 / 67.9
     - 523.2 / 117.6
     - 540.6 / 47.7
     - 348.0 / 351.9
     - 102.6 / 76.6
   * - history ``wclk``
     - 549.5 / 42.7
     - 503.3 / 124.6
     - 603.9 / 20.0
     - 246.1 / 341.5
     - 140.3 / 76.3
   * - history ``rclk``
     - 549.4 / 42.8
     - 502.8 / 124.8
     - 603.8 / 20.0
     - 246.1 / 341.5
     - 140.3 / 76.2

Power on the workload at TT, as the sign-off gives it
(``build/signoff/rim_lp/report.json``, ``power/instances.tsv``):

.. list-table:: Power by memory (mW: the memory's Liberty power and the limits' 2 or 3 mW)
   :header-rows: 1

   * - Memory
     - 1.5 (``rim_spare``, release 1.6 run)
     - Revision
   * - each bin bank
     - 3.158 + 2 = 5.16
     - 0.228 + 2 = 2.23
   * - each ramp macro
     - 3.156 + 2 = 5.16
     - 0.243 + 2 = 2.24
   * - history
     - 6.186 + 3 = 9.19
     - 0.561 + 3 = 3.56
   * - all eight
     - 28.29 + 17 = 45.29
     - 2.19 + 17 = 19.19

.. list-table:: Power by class (mW, the report's class in parentheses)
   :header-rows: 1

   * - Class
     - 1.5
     - Revision
   * - Memories (macro)
     - 45.29
     - 19.19
   * - Clock tree (clock)
     - 1.44
     - 1.46
   * - Registers (sequential)
     - 2.94
     - 2.97
   * - Logic (combinational)
     - 3.06
     - 3.06
   * - Total
     - 52.74
     - 26.67
   * - Of it leakage
     - 1.10
     - 1.11

Each memory's Liberty power fell to its leakage of 0.129 mW and about
0.1 mW (0.43 mW for the history's two clocks) of clock and pin energy in
the cycles that it is accessed. The eight memories' own power is
2.19 mW, of which 1.03 mW leakage, where the plan had 2.0 mW for the gated
clock pins and 1.03 mW of leakage, so the revision reads 26.67 mW against
the plan's 27.5 mW. The nine gates and their enable registers take
0.024 mW, and the standard cells 7.48 mW (1.5: 7.45 mW).

The static drop fell with the memories' power, and its worst point moved
from the even ramp macro's pin at (10.52, 88.42) um to the middle of the
core::

  PASS  ir           2 of 2 items passed, 810 s
  drop/VDD: 1.6457 % (at most 3), 11.5 mV at u_bins_u_bank_0__u_sram_u_macro_clock_buffer (89.964, 38.61)
  drop/VSS: 1.6346 % (at most 3), 11.4 mV at u_bins_u_bank_1__u_sram_u_macro_clock_buffer (89.964, 38.88)

The two cells named there are tap buffers, which the tap stage placed at
the tapped nets near the centre of the tree.

.. list-table:: The revision against 1.5 (sign-off figures; development, layout of run 2, ``build/signoff/rim_lp``)
   :header-rows: 1

   * - Figure
     - 1.5 (``rim_spare``)
     - Revision
   * - Setup, func, SS / FF
     - +15.4 / +239.9 ps
     - +12.3 / +223.5 ps
   * - Hold, func, FF / SS
     - +8.9 / +24.0 ps
     - +10.0 / +27.3 ps
   * - Setup, shift, SS / FF
     - +3,542.2 / +3,751.0 ps
     - +3,524.0 / +3,734.6 ps
   * - ``clk`` skew at SS, port registers from the mean
     - 15.6 ps, within 8.1 ps
     - 22.6 ps, within 11.8 ps
   * - Power at TT (memories)
     - 52.74 mW (45.29 mW)
     - 26.67 mW (19.19 mW)
   * - Static IR drop, VDD / VSS
     - 2.53 / 2.39%
     - 1.65 / 1.63%
   * - Vt mix, RVT / LVT / SLVT
     - 31.0 / 57.9 / 11.1%
     - 31.0 / 56.0 / 13.0%, spares counted
   * - Leakage at TT, no activity, standard cells
     - 89.3 uW before, 54.3 uW after
     - 83.4 uW before, 57.1 uW after
   * - Synthesized cells, registers
     - 26,810, 4,558 (1.2's netlist)
     - 26,917, 4,568
   * - Placed cells, with taps
     - 31,966
     - 31,995
   * - Standard-cell area, utilization
     - 4,706.8 um2, 57.3%
     - 4,704.0 um2, 57.2%
   * - Routed wire length, vias
     - 182,692 um, 289,520
     - 183,546 um, 289,021
   * - Spare cells, area
     - 476 in 34 groups, 61.0 um2
     - 630 in 45 groups, 80.7 um2
   * - Spare flops
     - 68
     - 90, 84 on ``clk`` and 6 on ``axil_clk``
   * - Scan chains
     - 2 of 290, 14 of 289
     - 2 of 292, 14 of 291

After the sign-off, the scan flush and the four-state reset check ran on
the routed netlist. The chain tracer stopped at the first memory gate,
whose test enable comes from a tie cell::

  scan chains: clock gate u_bins.u_bank[0].u_sram.u_cg.u_icg SE: TIELOx1_ASAP7_75t_L u_bins.u_bank[0].u_sram.u_cg.u_icg_19 lies between net1 and scan_en

``scripts/scan_chains.py`` now takes a gate that drives only a memory's
clock pin and has its test enable tied low out of the rule, and traces
every other gate to ``scan_en`` as before; on the spare base's netlist it
writes the same chain file as before. ``make lp-scan-flush`` then passed,
its two fault copies (chain 5 cut, the busiest register bank's gate with
its test enable tied low) failed the flush, and a copy with bin bank 0's
gate tied high stopped the tracer::

  9 memory clock gates with the test enable tied low
  71 clock gates closed, 388 shift cycles
  SCAN FLUSH PASS: 16 chains, 388 shifts
  scan chains: clock gate u_bins.u_bank[0].u_sram.u_cg.u_icg SE: net 1'b1 has no driver on the way to scan_en

``make lp-xcheck-netlist`` passed::

  XCHECK PASS: control outputs known in every cycle from reset cycle 8 to cycle 430

Both now run in ``make lp-signoff`` ahead of the sign-off command.

The hand-off views (``make lp-views``, ``build/lp/views``) and their
checks passed on this layout, and its LEF has 1.2's outline and the same
pins in the same order along each edge::

  PASS  outline 166.914 x 111.510 um, 166.914 x 111.510 um in the reference
  PASS  west   332 pins, 332 in the reference
  PASS  south  282 pins, 282 in the reference

The copies with two sample pins swapped and one site wider failed that
comparison, as they must. ``runs/rim_lp_layout.png`` is the final layout.

The released layouts
--------------------

The tap stage's change sits in ``flow/pre_cts.tcl`` and
``flow/post_cts.tcl``, which every layout reads, behind
``RIM_MEMORY_GATES``. Both files are in the tree stage's stamp, so we took
copies of the release 1.6 run's work trees of the 1.1 base, the 1.2 GHz
grade, the portrait derivative, the spare base and the derivative with
single-port memories through make's tree stage. Each ran the stage again
and wrote a ``4_cts.def`` byte-identical to its release's (1.1 sha256
17787c1b..., spare base 271c5010..., derivative d3666ada..., grade
b16ee87d..., portrait 67cf814d...), so the content stamps stop there and
the final DEFs keep their release sums. The two ECOs do not run the tree
stage. The releases check of the release run compares all final DEFs.

The release run
---------------

``make signoff`` from a clean checkout of the release commit, 4fa2400,
rebuilt the revision's layout in the layout lane in 2 min. Its final DEF
is the same file as run 2's (MD5 dffe84d8...), and its sign-off passed
all 29 checks in 21 min, with record not applicable, since ``--record``
wrote the revision's 15 rows into ``runs/signoff.csv`` (run record,
Sign-off of the routed layout, Release 1.7). Every figure equals run 2's
development sign-off but the mutants': with the half saturation runs as
an extra bench the draw caught 28 of 30 (93.3%), where the development
sign-off, run before that bench existed, caught 27. ``make lp-views`` on
the release layout passed every check in 3 min 50 s.

What failed or went unchecked
-----------------------------

* The development sign-off failed ``record`` only, which the release
  run's ``--record`` filled.
* The skew of ``clk`` rose from 15.6 to 22.6 ps at SS. The sign-off
  bounds the port registers alone (within 11.8 ps of the mean, at most
  44.4 ps). The taps moved no register by more than 5.6 ps; the latest
  registers (``u_bins``' data, write and port registers and ``u_peak``'s
  sum registers, 206 to 208 ps) are the tree builder's.
* The tap rule's 30 ps floor no longer binds: every memory's inputs and
  gate enables keep more than 280 ps, so the least hold violation alone
  picks the level.
* Setup is 3.1 ps below the spare base's. Routed, nothing failed, so the
  scripted ECO stage on the routed database had nothing to fix.
* The development sign-off's mutants check passed at 90% of all mutants
  and 95% of the control mutants (1.5: 96.7% and 100%), with four
  survivors in the ramp's and the history's logic. The half saturation
  runs (verification plan, Release 1.7) catch one of them, ``write_odd``
  stuck at 0, and the release run's draw left three: the resets of the
  ramp's ``stage_flag`` and of the history's write enable register, and
  the odd ramp macro's next-cycle enable with the PRB take stuck at 1,
  which only the RTL's enable assertion shows.
* The memories' timing views are typical only, as in 1.x, so paths
  through them, their power and the drop are estimates.
