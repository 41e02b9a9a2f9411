Metal-only ECO of release 1.5
=============================

Release 1.5 adds CTRL.SINGLE (interface, Stop at a report) to the spare
base as a change in metal only: the base's cells, fill, clock tree and
M8-M9 grid stay as they are, and only connections and signal wiring change.
The change is a difference patch of a few spare cells on the base's netlist,
proved against the patched RTL's synthesis, assigned to the nearest free
spares and routed incrementally (``make eco2-layout``, tools/README.rst).
This record covers the patch, its proof, the assignment, the routing and
timing, the layers that changed, and the sign-off. The figures come from the
development build on the spare base's second run (the tree with the tap
bounds), whose final layout the spare base's work tree wrote.

The patch
---------

The RTL patch stops the run on ``report_load & single`` in every state of
the run state machine, as a stop command does. The synthesized patched
netlist therefore differs from release 1.2's at 15 register inputs: the
new register's D and clock, bit 1 of the read data register, the three run
state bits, both readies, the four framing state bits, ``smp_in_window``,
``saturated`` and the enable of the configuration clock gate. The cone
script would copy 270 gates for them, so we wrote the change as a
difference patch instead (``eco/single/spare_patch.txt``), in spare types
only:

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Where it joins the base
   * - SINGLE register with a feedback multiplexer
     - 1 SDFH, 2 INV, 1 NAND2, 1 AOI22, 1 NOR2
     - the command-cycle term and the write decode of CTRL, bit 1 of the
       held write data, the registered reset
   * - stop on a report load
     - 2 NAND2, 1 INV
     - five pins where the stop command and the reset enter the next-state
       logic move onto ``reset | stop | report_load & single``
   * - CTRL read data bit 1
     - 2 NAND2, 1 INV, 1 OAI22
     - the CTRL word decode and the not-memory, not-reset term, ORed into
       the register's D
   * - in all
     - 13 (12 gates and the flop)
     - budget 15: the patch and one inverter pair as delay

The spare flop keeps the register's polarity, so the proof pairs its QN with
the patched netlist's register by name. A first version moved every load of
the stop command's OR with the reset, and the proof showed
``u_seq.eval_start`` differing, since the evaluation's start keeps the plain
stop command in the RTL; the five pins of the next-state logic now move onto
their own OR.

The proof
---------

``scripts/eco_difference.py`` builds the patched base netlist in memory and
compares it with ``build/single/synth/rim.v``, with ``scan_en`` held at 0 and
the chain ends left out, as the sign-off does (``make eco2-prove``, 3 min on
four threads):

.. list-table::
   :header-rows: 1

   * - Register, clock-gate and memory inputs, and outputs
     - Count
   * - reached by the patch, proved equal by z3
     - 15 (14 inputs and the spare flop's clock)
   * - others compared
     - 10,134
   * - others restructured, proved equal by z3
     - 3,328
   * - others restructured, equal in 4,096 random cycles, not proved
     - 111 (all in ``u_peak``, products of the evaluator, as in 1.2)
   * - others that differ
     - 0

Assignment and routing
----------------------

The group pitch of the spare base is 16.74 um (the median distance to the
nearest group, Manhattan), so every cell lies within one pitch of a group,
and a cone that needs a third spare of one type reaches the next ring. The
reach is two pitches, 33.48 um. Each cell took the nearest free spare of its
type, SINGLE the nearest free flop on ``clk``; the distances are from the
cell's place among the base pins and spares that it connects:

.. list-table::
   :header-rows: 1

   * - Cell
     - Spare
     - Distance
   * - ``single`` (SDFH on ``clk``)
     - ``spare_g07_sdfh0``
     - 12.0 um
   * - ``single_true``, ``write_n``, ``write``, ``single_hold_n``,
       ``single_next``, ``ctrl_word_n``
     - ``spare_g07_inv1``, ``nand1``, ``inv0``, ``aoi0``, ``nor0``,
       ``nand0``
     - 10.2, 2.4, 0.9, 0.2, 6.9, 8.4 um
   * - ``single_stop_n``
     - ``spare_g15_nand0``
     - 3.8 um
   * - ``stop_reset_n``, ``run_stop``
     - ``spare_g22_inv0``, ``nand0``
     - 10.2, 10.7 um
   * - ``ctrl_single_n``, ``read_data1_n``, ``read_data1``
     - ``spare_g16_nand0``, ``inv0``, ``oai0``
     - 17.5, 14.4, 7.0 um

In all the 13 cells are 104.7 um from their cones. The stage rewired 31
pins, destroyed the wires of the 28 nets that they touch, and routed them
again with ``global_route -start_incremental`` and ``-end_incremental`` and
``detailed_route``, with no filler removed: no routing violation, no antenna,
and no cell added, removed, moved or resized. It takes about 4 minutes with
the final report and the GDS.

Timing
------

The ECO's DEF was extracted as the sign-off extracts and timed one corner a
session, with ``scan_en`` free in the functional mode. No endpoint failed,
so one choice of spares was enough. The base is timed on its sign-off
parasitics (``make eco2-timing``):

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Spare base
     - ECO
   * - setup, func, SS
     - +15.356 ps
     - +15.357 ps
   * - hold, func, FF
     - +8.936 ps
     - +8.862 ps
   * - setup, shift, SS
     - +3,545.4 ps
     - +3,543.6 ps
   * - hold, shift, FF
     - +8.936 ps
     - +8.862 ps

The patched endpoints keep wide margins. At SS the read data bit 1 has
420.8 ps of setup, SINGLE's D 389.2 ps and the configuration gate's enable,
the closest, 26.6 ps (26.9 ps before). At FF SINGLE's D has 19.6 ps of hold.

Layers and nets
---------------

``make eco2-layers`` compares the base's and the ECO's final DEFs:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets changed
     - Wire removed
     - Wire added
   * - M1, V1
     - 29
     - access points only
     -
   * - M2
     - 29
     - 29.5 um
     - 38.8 um
   * - M3
     - 27
     - 50.2 um
     - 69.2 um
   * - M4
     - 20
     - 55.2 um
     - 113.6 um
   * - M5
     - 14
     - 31.8 um
     - 98.2 um
   * - M6
     - 11
     - 23.4 um
     - 53.8 um
   * - M7
     - 4
     -
     - 29.2 um

The vias V2 to V6 changed with them. M8, M9, V7, V8, the special nets, the
cells and the pins are unchanged. The rerouted nets are the 12 nets of the
patch's gates, the flop's output, the tie nets of groups g07, g15, g16 and
g22, 11 base nets that the patch reads or moves pins off, and
``u_ctrl._180_``, which the router moved without a change of pins.

Sign-off
--------

``signoff run signoff/rim_eco2.toml --only frozen,slack,electrical,routing,equiv``
passed all five, and the whole sign-off by ``make eco2-signoff`` (69 min on
four threads) passed 29 checks and failed one, ``record``, because
``runs/signoff.csv`` has no row for ``rim_eco2`` until a run with
``--record``. The frozen check against the spare base's final DEF keeps
base layers, clock tree, ports, pins, pin order, outline and the power
layers. Its figures against the goals set from the patch:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - 0 each
   * - nets_rerouted
     - 29
     - at most 37

From the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
   * - Setup slack, func, SS; hold slack, FF
     - +15.357 ps; +8.862 ps
   * - Clock skew, port skew
     - 15.6 ps; 8.1 ps
   * - Power at TT, leakage
     - 52.74 mW; 1.099 mW
   * - IR drop, VDD and VSS
     - 2.53% and 2.39%
   * - Placed cells, cell area, utilization
     - 31,966; 4,706.8 um2; 57.3%
   * - Wire length, vias
     - 182,904.6 um; 289,652
   * - Proof against the RTL
     - passed, 593 of 14,540 compare points on 64 random runs of 20,000
       cycles
   * - Mutants
     - 29 of 30 caught, 20 of 20 of the control logic

The one surviving mutant is in ``rim_ramp`` (``u_reset.rst`` stuck at 0 in
the condition of the ramp's stage flag), as in 1.1 and 1.2. The project's
checks on the ECO layout passed: floorplan and scan (16 chains of 289 and
290 flops), the extracted clock report (``clk`` skew 15.3 ps at SS), the Vt
mix (RVT 31.0%, SLVT 11.1%), the scan flush through the base's chains and
the four-state reset check on the routed netlist.

Faults
------

Each check that the stage adds was seen to fail on a bad input:

* ``make eco2-clock-fault``: a record that offers only the ``axil_clk``
  flops stops the assignment ("no free spare of type SDFH/clk is left for
  single").
* ``make eco2-budget-fault``: the patch with an inverter pair and a buffer
  more takes 16 cells, over its budget of 15.
* ``make eco2-proof-fault``: a run stop that reads the stop command without
  the reset; ``run_state[0]`` and ``run_state[2]`` differ.
* ``make eco2-layers-fault``: a copy of the ECO's DEF with an M9 strap moved
  by one unit and a spare inverter by a site fails on the special net and
  on the cell.

The rounds that leave out the spares of a failing path were run once on the
first spare base with a margin of 20 ps: round 1 left out the three spares
on SINGLE's D path (19.6 ps of hold), round 2 the next flop, and round 3
stopped because the paths below the margin then ran through no spare of the
patch. That layout was not kept.

Not run or not judged
---------------------

* The stage has no step that puts spare buffers or inverter pairs into a path
  as delay; no path needed one.
* The 111 restructured inputs of ``u_peak`` rest on random simulation in the
  patch's proof; the sign-off's ``equiv`` proves the whole ECO netlist
  against the patched synthesis.
* The spare base's parasitics came from a slack run of its sign-off on the
  same layout, since its whole sign-off had not finished. The whole
  sign-off's SS and FF parasitics later proved equal to them but for the
  header.
