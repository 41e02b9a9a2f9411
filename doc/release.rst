Hohoe-RIM releases
==================

Release 1.2
-----------

Release 1.2 adds STATUS.DETECTED (bit 3, W1C) and bit 3 of IRQ_ENABLE, so
that ``irq`` can be raised only for a report that detects a remote
interferer. With ``acc_slots`` = 1 the 1.1 interrupt came every slot. The
release commit is bb29e64: ``make signoff`` from a clean checkout of it
gave SIGNOFF PASS for ``rim`` (1.1, 29 passed) and ``rim_eco1`` (1.2, 30
passed), and ``make views views-check`` passed on the ECO layout (run
record, Sign-off of the routed layout, Release 1.2). The ECO's own record
is the run record Functional ECO of release 1.2.

What changed, and why:

* The interface gains the two bits and two software rules: write 0 to
  every IRQ_ENABLE bit that is not used, and clear STATUS by writing back
  the bits that were read. A 1.1 driver that writes ones to the unnamed
  IRQ_ENABLE bits and clears only STATUS[2:0] is left with ``irq`` high
  after the first detecting report on 1.2.
* The change is made as a functional ECO on the signed-off 1.1 layout,
  not as a new implementation, so that every 1.1 cell, wire of an
  unchanged net, pin and the clock tree stay as signed off. The frozen RTL,
  bench, cases and flow scripts are unchanged. ``eco/`` holds the bench
  patch, written from the interface first, the RTL patch and the ECO's
  design description.
* The ECO stage copies the changed cones from the patched RTL's synthesis
  (100 gates), adds the two registers as scan flops on the clock leaves
  that move least, stitches them into two 284-flop chains whose end
  drivers become inverters, repairs the new paths' hold with the flow's
  8 ps margin and routes the changed nets incrementally. It removed 14
  cells of the old cones and moved none.
* The sign-off configurations give every tool six times its time: on the
  ECO layout the proof against the RTL needs about 33 minutes, and with
  less time it fell back to a reading of the RTL that fails.

Figures before and after, from the sign-off of each layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Registers, placed cells
     - 4,556, 31,075
     - 4,558, 31,168
   * - Standard-cell area
     - 4,612.7 um2
     - 4,619.8 um2
   * - Setup slack, func, SS
     - +18.2 ps
     - +18.2 ps
   * - Hold slack, func and shift, FF
     - +8.9 ps
     - +8.8 ps
   * - Power at TT
     - 52.59 mW
     - 52.60 mW
   * - Leakage at TT
     - 1.101 mW
     - 1.101 mW
   * - Vt mix, RVT / LVT / SLVT
     - 31.0% / 56.8% / 12.2%
     - 30.9% / 57.0% / 12.2%
   * - Scan chains
     - 12 of 285, 4 of 284
     - 14 of 285, 2 of 284

The hand-off views are built from the ECO layout. Ports, pins, outline
and clock names are unchanged, so a top that used the 1.1 views takes the
1.2 views in their place. Chains 13 and 15 each hold one more flop and now
end in an inverter, so the test program needs the new chain order, which
``make signoff`` writes to ``build/flow/scan_chains_eco1.tsv``.

What was not run for 1.2: the second round of the ECO stage, which
repairs endpoints that fail after routing, was not needed; it was run once
by hand with a wider hold margin to force repairs, on a layout that was
not signed off (run record, Functional ECO of release 1.2). 110 restructured cones of the evaluator were compared by
random simulation only when the changed cones were chosen, and the
sign-off's proof of the ECO netlist against the patched synthesis covers
them. No mutant of the draw fell in the new logic. Releases 1.1 and 1.0
stay buildable from their commits (README).

Release 1.1
-----------

Release 1.1 takes back most of the hold buffers that release 1.0 needed,
on the same frozen RTL, outline, locked limits and Vt targets. Its release
commit and sign-off are named in the README, and the run record is
``runs/hold_repair.rst``.

What changed, and why:

* The scan chains are stitched again once the clock tree exists, leaf net
  by leaf net, so that consecutive flops share their clock path. In 1.0 a
  third of the hold buffers sat on shift paths between leaf nets, where the
  derates act on clock paths of their own.
* The hold buffers that the repair after placement put in against ideal
  clocks are taken out once the tree exists. In 1.0 they stood mostly at
  memory inputs, where the tree then made them needless.
* Each memory's clock buffer is tapped at the tree level that leaves the
  least hold violation in the block while the memory's inputs keep 30 ps of
  setup. In 1.0 it was tapped at the registers' mean, after the gated
  branches that drive the memories.
* The repair keeps 8 ps of hold margin in place of 10, from the measured
  gap between its hold estimates and the extracted hold.
* The repairs after the tree keep the synthesized logic and pin order,
  because their rebuilt cones made the sign-off's proof against the RTL
  fail.
* The Vt recovery goes on past a batch of cells that it has to take back,
  so that more SLVT cells move to LVT and the leakage falls below 1.0's.

Figures before and after, from the sign-off of each release's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Hold buffers: in all, on shift paths, at memory inputs
     - 3,857, 1,311, 1,164
     - 2,308, 114, 393
   * - Standard-cell area
     - 4,749.4 um2
     - 4,612.7 um2
   * - Utilization of the core, routed
     - 57.5%
     - 56.7%
   * - Setup slack, func, SS
     - +27.0 ps
     - +18.2 ps
   * - Hold slack, func and shift, FF
     - +7.7 ps
     - +8.9 ps
   * - Power at TT, of which standard cells
     - 52.70 mW, 7.41 mW
     - 52.59 mW, 7.31 mW
   * - Leakage at TT
     - 1.123 mW
     - 1.101 mW
   * - Vt mix, RVT / LVT / SLVT
     - 31.0% / 49.7% / 19.3%
     - 31.0% / 56.8% / 12.2%
   * - Static IR drop, VDD / VSS
     - 2.58% / 2.38%
     - 2.62% / 2.38%

The hand-off views are rebuilt as for 1.0 (below). Their ports, pins,
outline and clock names are unchanged, so a top that used the 1.0 views
takes the 1.1 views in their place. In the timing models ``scan_in[13]``
and ``scan_out[14:12]`` are now timed against ``clk`` and only
``scan_in[15:14]`` and ``scan_out[15]`` against ``axil_clk`` (integration
notes, Hand-off views). The scan chains keep their ports and
lengths, but each holds other registers in another order, so the test
program needs the new chain order, which ``make signoff`` writes to
``build/flow/scan_chains.tsv``.

What was not run for 1.1: the release figures come from one layout and
one sign-off. The gap behind the hold margin was measured on the 1.0 and
1.1 layouts only, and the input-port hold buffers, now the largest class,
were not addressed. Release 1.0 stays buildable from its commit (README).

Release 1.0
-----------

Release 1.0 is the first hand-off of Hohoe-RIM to chip integration: one
hard macro of the remote-interference delay estimator, at full size
(``LANES`` = 8), signed off for ASAP7 at 1.125 GHz. The release commit and
its sign-off are named in the README.

Contents
~~~~~~~~

* RTL of the nine units and the top, with the memories and the clock gate
  behind wrappers, frozen at commit 576cd62.
* The bit-exact model, its generated cases and the self-checking
  testbench with its runs.
* Constraints for the two modes (func and shift), and the scripts of
  synthesis, scan, floorplan, power grid, placement, clock trees, routing,
  Vt recovery and the final stage.
* The sign-off configuration with the locked limits of the specification.
* The specification, interface, integration notes, verification plan and
  design review, and the run records in ``runs/``.

Hand-off views
~~~~~~~~~~~~~~

The views are not committed. They are rebuilt from a checkout by::

  make signoff
  make views views-check

``make signoff`` builds the layout from synthesis on and ends with the
whole sign-off. ``make views`` then writes, from the final database, the
GDS, the LEF abstract, the Liberty models at SS, TT and FF, the routed
netlist, the SPEF of each corner and the SDC of each mode under
``build/views/``, and ``make views-check`` reads every one back. The
integration notes describe the views and what they assume.

Known limits of the figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The memories have a typical timing view only. Every memory path in the
  timing figures and the Liberty models is an estimate, timed with twice
  the standard cells' derate.
* The IR-drop figure rests on an assumed bump map and on the
  specification's memory powers, and is an estimate.
* Leakage is the sign-off's TT figure from its workload run. The memories'
  leakage is their views' figure.
* Hold at FF has 7.7 ps of margin inside the macro. A flat timing of the
  SoC can read a few ps less, since the SoC's clock and wire loads differ.
* The block has about 27,000 synthesized cells, about half the
  specification's estimate of 50,000.

What was not run
~~~~~~~~~~~~~~~~

* No DRC or LVS of the SoC with the macro in place, and no flat timing of
  an SoC with three instances.
* No timing with the memories' own views at the slow and fast corners.
* The scan flush runs without delays, and no ATPG was run.
* ``LANES`` = 4 was run once on a local copy of the RTL, outside the
  bench and CI.
* The DRC deck ran on the windows of the die that sign-off chose, not on
  every window.
