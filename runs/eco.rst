Functional ECO of release 1.2
=============================

Release 1.2 adds STATUS.DETECTED and bit 3 of IRQ_ENABLE (interface,
Register map) as an ECO on the routed and signed-off 1.1 database. The
frozen RTL, bench and flow scripts are unchanged, so ``make signoff``
first rebuilds and signs off 1.1 and then runs the ECO on that layout
(``make eco-signoff``, tools/README.rst). This record covers the patch,
the ECO stage and its rounds, and the sign-off of the result. The figures
come from the development build at commit 6a7148c, whose 1.1 layout is
the 1.1 release build's, byte for byte; the build from an empty folder at
fe0af52 gave the same ECO figures. The release run is in
``runs/signoff.rst``.

The patch
---------

``eco/bench.patch`` was written from the interface change alone and
committed (5e7e07a) before ``eco/rtl.patch`` (2f90c3a). On the 1.1 RTL
the patched bench fails all twelve runs, on the width of IRQ_ENABLE and
on DETECTED. On the patched RTL all twelve pass, and so do the 48 runs
from all ones and three random starts.

The patched RTL went through the frozen design's synthesis script. It
synthesized to 26,810 cells (1.1: 26,873) and 4,558 registers (4,556).
Synthesis optimizes the whole block at once, so the small change moved
cells in every unit. ``scripts/eco_cones.py`` therefore compares the two
netlists register input by register input, over leaves that are
registers, memories, ports and constants:

.. list-table::
   :header-rows: 1

   * - Register, clock-gate and memory inputs, and outputs
     - Count
   * - compared
     - 10,163
   * - same structure (buffers and drive strengths aside)
     - 7,065
   * - restructured, proved equal by z3
     - 2,986
   * - restructured, equal in 4,096 random cycles, not proved
     - 110 (all in ``u_peak``, products of the evaluator)
   * - changed
     - 6

The six changed inputs are the D and clock pins of the two new registers
(``u_ctrl.status[3]``, ``u_axil.irq_enable[3]``) and the D pins of
``u_ctrl.irq`` and ``u_axil.s_axil_rdata[3]``, as the RTL change implies.
Their cones in the patched netlist hold 100 gates over 63 existing nets.
The 110 unproved inputs keep their 1.1 cones; the sign-off's proof of the
ECO netlist against the patched synthesis (``equiv``) covers them.

The ECO stage
-------------

``flow/eco.tcl`` reads the 1.1 ``6_final.odb`` with the sign-off's SS and
FF parasitics and makes one round:

* 39,223 fillers and decaps removed; the router follows every edit from
  here (``global_route -start_incremental``).
* The two registers added as ``SDFHx1`` scan flops, the 100 gates of the
  changed cones copied with their unit's prefix (``u_axil.eco1_1070`` and
  so on), and the four changed register inputs moved onto them.
* 14 cells left without load removed: 10 gates and 4 hold buffers of the
  old cones of ``s_axil_rdata[3]`` and ``irq``.
* Each new flop on the ungated leaf of its clock, among the six nearest,
  on which the arrival at the other flops moves least:

  .. list-table::
     :header-rows: 1

     * - Flop
       - Leaf chosen
       - Flops on it
       - Their arrival moves by
       - Other leaves tried
     * - ``u_ctrl.status[3]``
       - ``clknet_leaf_42_clk``
       - 29
       - 0.9 ps
       - 1.2 to 14.6 ps
     * - ``u_axil.irq_enable[3]``
       - ``clknet_leaf_10_axil_clk``
       - 4
       - 2.3 ps
       - 3.5 to 6.6 ps

* ``status[3]`` joins chain 13 after ``u_peak.m_rpt_tdata[75]`` and
  ``irq_enable[3]`` joins chain 15 after ``u_axil.report_hold[88]``, both
  284-flop chains of the flop's clock. Their end drivers become
  ``INVx2`` in place of ``BUFx2`` on the same spot, so each chain still
  passes its input unchanged. The chains are now 14 of 285 flops and 2 of
  284, recorded in ``build/flow/scan_chains_eco1.tsv``.
* Hold repair of the new paths with the flow's 8 ps margin, with every
  untouched net held, then detailed placement with every cell of 1.1
  locked. Five hold buffers went in:

  .. list-table::
     :header-rows: 1

     * - Path
       - Buffers
     * - ``u_axil.irq_enable[3]`` to ``u_ctrl.irq`` (``axil_clk`` to
         ``clk``, 28 ps of hold uncertainty)
       - 2
     * - the set term into ``u_ctrl.status[3]``
       - 1
     * - the shift paths into ``status[3]`` and ``irq_enable[3]``
       - 1 each

* Wires of the 203 nets whose pins changed destroyed, incremental global
  routing, detailed routing (no violation), antenna check (none), fill
  and supply connection.

Each round is then timed from OpenROAD's extraction of its DEF, one corner
a session, as the sign-off times it. Round 1 left no failing endpoint
(worst setup 18.160 ps at SS, worst hold 8.799 ps at FF), so no second
round was needed. The result is the flow variant ``eco1``, finished by the
flow's ``6_report`` and ``gds`` steps. The stage takes about 2 minutes.

What did not work at first
--------------------------

* The first comparison of the netlists gave every restructured cone to
  z3 without a limit and had not ended after 30 minutes, on the
  multipliers of ``u_peak``. Random simulation now comes first, z3 sees
  cones of up to 400 gates, and its limit counts solver steps rather than
  seconds. A time limit had made the count of proved cones vary between
  runs (2,987 and 2,988).
* Timing the ECO's rounds with the layout tool's own extraction read the
  untouched 1.1 layout 5.7 ps worse in setup (12.2 against 17.9 ps) and
  0.7 ps better in hold than the sign-off's parasitics. The rounds are
  now timed from OpenROAD's extraction, as sign-off extracts.
* Swapping the end drivers' masters kept their origin, which under the
  mirrored orientation moved their lower left corner by the change of
  width; the frozen check counted two moved cells. The corner is now put
  back.
* The first hold repair used ``HB1xp67`` and ``HB2xp67`` delay cells,
  which the flow bars. The ECO now bars the flow's list but for RVT.
* The first four-state reset check of the ECO netlist did not compile
  (the bench imports the RTL package).
* The first sign-off of the ECO layout failed in ``gatesim``: from random
  start 2 every run of the patched bench stopped at cycle 1 on
  ``s_prb_tready`` high two cycles running, before the reset had reached
  the readies, which the interface leaves free for 6 cycles. The bench
  patch now starts that check once the first reset has reached them; the
  check still fails on a ready held high two cycles after reset.
* The same run failed ``rtl``: 1,368 registers of two-dimensional arrays
  in ``u_corr`` and ``u_rsum`` had no partner, and 118 that they feed
  differed. Its folder shows the RTL read a first time, and read again by
  a second method 899 s later, whose result was reported. The
  machine ran CI beside it. The configurations then gave every tool twice
  its time (``patience = 2``), and the next whole sign-off (development
  build at fe0af52, 23 min 26 s) failed ``rtl`` the same way, the second
  reading starting 21 minutes into the check. Each reading's script
  takes 5 s alone, so the time goes to the proof. Run alone on the same
  layout, with ``--only rtl``: at twice the time the first reading's ABC
  round was cut short after 10 minutes and the check fell back again; at
  six times (``patience = 6``) the first reading ran four ABC rounds
  (18 s, 543 s, about 13 min and 9 min) and passed in 1,993 s, with 610 of
  14,511 compare points resting on 64 random runs of 20,000 cycles. The
  1.1 layout's check passed alone at twice the time in 381 s. Both
  configurations now set ``patience = 6``. Before that, the equivalence
  checker had proved the routed ECO netlist equal to the patched RTL after
  a 16-cycle reset (with ``scan_en`` at 0).

Sign-off of the ECO layout
--------------------------

``make signoff`` from a clean checkout of bb29e64 (run record, Sign-off
of the routed layout, Release 1.2) gave SIGNOFF PASS for ``rim`` (1.1)
and for ``rim_eco1``, 30 passed, with the same ECO layout as the
development build.

The frozen check against the 1.1 ``6_final.def`` keeps ports, pins, pin
order, outline, placement and the clock tree. Its exceptions are the two
new flops on the clock tree and the 14 removed cells, each named in
``signoff/rim_eco1.toml``. Figures and the goals set from the patch
before the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
   * - cells_added
     - 107 (100 gates, 2 flops, 5 hold buffers)
     - at most 120
   * - cells_removed
     - 14
     - at most 102
   * - cells_resized
     - 2 (the end drivers of chains 13 and 15)
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 229
     - at most 267

The project's own checks on the ECO layout passed: floorplan, keep-out,
pins, macros, layers, scan and chains (16 chains of 284 and 285, none
inverting end to end), the extracted clock report, the Vt mix, the scan
flush through the new chains against ``scan_chains_eco1.tsv``, and the
four-state reset check on the routed netlist.

Before and after
----------------

From the sign-off of the 1.1 release run and of the ECO layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2 (ECO)
   * - Setup slack, func, SS
     - +18.162 ps
     - +18.160 ps
   * - Hold slack, func and shift, FF
     - +8.866 ps
     - +8.799 ps
   * - Setup slack, shift, SS
     - +3,553.0 ps
     - +3,553.0 ps
   * - Registers, placed cells
     - 4,556, 31,075
     - 4,558, 31,168
   * - Standard-cell area, utilization
     - 4,612.7 um2, 56.74%
     - 4,619.8 um2, 56.78%
   * - Power at TT (``power_mw``)
     - 52.594 mW
     - 52.598 mW
   * - Leakage at TT, sign-off's power run (standard cells)
     - 1.1010 mW (69.81 uW)
     - 1.1011 mW (69.93 uW)
   * - Standard-cell leakage at TT, no activity (``make leakage``,
       ``make eco-leakage``)
     - 55.11 uW
     - 55.20 uW
   * - Vt mix, RVT, LVT, SLVT
     - 31.0%, 56.8%, 12.2%
     - 30.9%, 57.0%, 12.2%
   * - Wire length, vias
     - 181,003 um, 284,741
     - 181,514 um, 285,729
   * - Clock skew, ``clk`` at SS
     - 21.6 ps
     - 21.5 ps
   * - Scan chains
     - 12 of 285, 4 of 284
     - 14 of 285, 2 of 284
   * - Coverage, mutants
     - 100%, 100%; 29 of 30, 20 of 20
     - 100%, 100%; 29 of 30, 20 of 20

The one surviving mutant is in ``rim_ramp`` (``u_reset.rst`` stuck at 0 in
the condition of the ramp's stage flag), outside the new logic, as in
1.1. No mutant of this draw fell in the new logic.

Not run or not judged
---------------------

* The 110 restructured register inputs of ``u_peak`` that z3 did not
  prove rest on random simulation in the cone comparison; the sign-off's
  ``equiv`` proves the whole ECO netlist against the patched synthesis.
* The second round of the ECO stage (``flow/eco_repair.tcl``) was not
  needed, and no layout of the release went through it. It was run once by
  hand on the development build's round-1 database (at bb29e64, with the
  make stage's inputs and eight threads), with a 10 ps hold margin in
  place of 8 so that it had endpoints to repair, then written to DEF,
  extracted and timed by the make stage's own steps: it added 387 hold
  buffers, resized 129 existing hold buffers in place, moved no cell,
  rerouted 773 nets with no routing violation and no antenna, and took
  93 s; worst hold at FF went from 8.80 to 13.07 ps and worst setup at SS
  from 18.16 to 18.17 ps, with no failing endpoint. That layout was not
  signed off and is not kept. The round repairs hold only: a setup
  failure after round 1 would stop the stage after its third round.
* The hand-off views of the ECO layout are in ``runs/signoff.rst``.
