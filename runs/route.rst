First routed pass
=================

This pass takes the placed design through scan stitching, both clock trees,
routing, the final database and the GDS, and runs the whole sign-off on it
four times. The first sign-off found the routing, IR-drop and structure
faults below. The second, after their fixes, failed nothing but the pending
rows and the record. The third adds the Vt recovery and writes the record,
and the fourth is ``make signoff`` with the project's own checks. Figures for the
memories rest on their typical-only views and are estimates.

Constraints
-----------

The two clock pins may arrive up to 20 ps apart at integration, so every
path between ``clk`` and ``axil_clk`` carries 20 ps more uncertainty in both
directions and both modes: 47 ps for setup and 28 ps for hold.

Scan
----

Every register is a scan flop (4,556). After the first global placement
the flops are cut into 16 strips of equal count from west to east, one a
chain, in the order of the scan ports at the south edge. A chain runs north
through the west half of its strip and back south through the east half.
SDFH has QN only, so every flop inverts: a chain of odd length ends in an
inverter at its ``scan_out`` and every chain passes its input unchanged.
The order of each chain is written to ``build/flow/scan_chains.tsv``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - End cell
   * - 0 to 11
     - 285
     - inverter
   * - 12 to 15
     - 284
     - buffer

``scan_en`` reaches all 4,556 flop SE pins and all 62 clock-gate test
enables through seven levels of buffers. The floorplan check now traces
the chains on the layout. On a copy of the placed DEF with one SI pin cut
from chain 5 it failed as it should::

  FAIL  chains       chain 5: scan_in[5] through 100 flops to nowhere (0 successors after u_corr.qi_q[4][4]$_DFF_P_)
  FAIL  chains       16 chains of 100 to 285 flops (balanced to within one)
  FAIL  chains       4371 of 4556 scan flops on a chain, 185 on none, 0 on more than one

The project's scan flush (``make scan-flush``), run on the routed netlist,
traces the same 16 chains, finds them equal to the stitch record and not
inverting end to end, and shifts through them with all 62 clock gates
closed functionally::

  62 clock gates closed, 381 shift cycles
  SCAN FLUSH PASS: 16 chains, 381 shifts

Clock trees
-----------

The memories' clock pins leave the clock net before the tree is built. After
it, each memory gets a buffer beside its pins, fed from the free leaf net
whose nearest register is closest, and moved up the tree while that brings
the memory nearer the registers' mean. The estimate of clock wires uses M5,
and the trunk nets are routed on M5 to M7 with the tree's double-spacing
rule. The AXI4-Lite tree, which is shallower, gets delay buffers at its
root until the two means meet at the slow corner; the last one is then
sized for the smallest gap.

On the first routed layout the clock report, extracted, read 193.7 ps
for ``clk`` at SS where sign-off read 193.8. Its first reading, a 36 ps gap
between the trees, had come from an extraction that never reached the
timer, so that the latencies held no wire at all.

Extracted, on the final layout (``make clock-report RIM_STAGE=6_final
RIM_EXTRACT=1``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Latency (ps)
     - Skew (ps)
     - Port registers off the mean (ps)
   * - SS
     - clk
     - 4,261
     - 181.1 to 211.1, mean 190.5
     - 30.0
     - 13.9 at most
   * - SS
     - axil_clk
     - 295
     - 182.1 to 186.1, mean 184.1
     - 4.1
     - 2.0 at most
   * - FF
     - clk
     - 4,261
     - 102.1 to 121.4, mean 109.8
     - 19.4
     - 8.5 at most
   * - FF
     - axil_clk
     - 295
     - 102.4 to 106.3, mean 104.1
     - 4.0
     - 2.2 at most

The report fails where a port register lies farther from its clock's mean
than 30 ps; held to 5 ps on the same tables it failed as it should
(``slow clk: port register u_seq.prb_ready$_SDFF_PP0_ is 13.9 ps from the
mean``). The two means are 6.5 ps apart at SS and 5.7 ps at FF. The memories lie
between 1 and 11 ps after the registers' mean at SS. Sign-off gives a
clock skew of 29.9 ps, a port skew of 13.4 ps and a largest clock slew of
23.5 ps.

Hold repair after the tree added 2,701 buffers and global routing another
678, mostly on the shift paths from QN to the next SI, which the flow times
at the core clock with ``scan_en`` free, and at the memories' inputs.

Routing
-------

Global routing ends with no overflow and 14.8% of the resources in use;
the tightest spot holds 86% of what detailed routing can fill. Setup read
+16.3 ps there on global-route estimates, so detailed routing went ahead.
It took 4 s and ends with no marker. No antenna check applies, because the
kit has no antenna rules.

First sign-off and its fixes
----------------------------

The first whole sign-off (``build/signoff/full``) had setup +25.0 ps at SS
and hold +4.8 ps at FF, and failed these:

::

  fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: VDD and _0074_ at 79.338 40.644 um
  fail drop/VSS: 3.7463 % (at most 3), 26.2 mV at u_rsum.u_hist.u_macro (83.452, 42.24)
  fail constant_output: 2 constant outputs not listed under [[allow]]: s_axil_bresp[0], s_axil_bresp[1]
  fail final/test=delays: fails from ones: BENCH FAIL: 5 errors

- Routing. The router reached ``wdata_in[37]`` of the history macro by a
  via from M5 just inside the macro edge, 24 nm from the macro's own M4
  supply bar. Every memory now has an M5 obstruction over a 0.2 um strip
  at its pin edge, so its pins are reached on M4. The router then ended
  clean.
- IR drop. The M9 straps lay so that every VDD bump pad crossed two VDD
  straps and every VSS pad only one (24 feed points against 12). The M9
  offset is now worked out from the bump columns so that each pad centre
  falls midway between a VSS and a VDD strap (24 points each). That gave
  3.09%, still with the worst point at the history macro, 13 mV below the
  cells beside it: the core's M5 straps at 5.4 um cross the 8.4 um wide
  macro only once or twice a net. The memory grid now has M5 straps of its
  own at 2.16 um, connected to the macro's M4 bars and to M6.
- Structure. ``s_axil_bresp`` is constant (every write is answered OKAY)
  and bits 1:0 of both AXI4-Lite addresses are unread (byte addresses of
  32-bit registers). Both are listed under ``[[allow]]`` with that reason.
- Gate simulation. The routed netlist failed the ``delays`` run from an
  all-ones start at report 7, with a framing error and then each report
  one run late. The synthesized netlist passed the same run, and the routed
  one passed it from random starts; equivalence and the RTL check passed.
  The second layout passed all 24 runs. The cause, found later, was in
  the run's inputs: the case files were rewritten while the sign-off read
  them (see the run record of the gate-level failure).

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - setup, func, SS (ps)
     - +25.0
     - +27.0
   * - hold, func, FF (ps)
     - +4.8
     - +7.5
   * - setup, shift, SS (ps)
     - +3,603
     - +3,600
   * - router markers
     - 3
     - 0
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - IR drop, worst rail
     - 3.75% (VSS)
     - 2.58% (VDD; VSS 2.38%)
   * - gate simulation runs failed
     - 1 of 22
     - 0 of 24

Vt recovery
-----------

``make vt`` (``flow/vt_recovery.tcl``) works on the routed database with
extracted wires, setup at SS and hold at FF in one session. Logic cells
with most slack move to RVT in batches of 2,000, footprint for footprint;
registers, clock gates and the clock tree keep their Vt, so the clock nets
and latencies stay as built. A batch that takes setup below 10 ps or hold
below its start is taken back and tried at half its size. A second pass
moves SLVT cells with slack to LVT while setup gives up at most 5 ps. The
result replaces the database that the final stage reads.

::

  vt recovery: 2000 cells to R down to 262.6 ps of slack, setup 20.4 ps, hold 8.5 ps
  vt recovery: 10064 cells to RVT, 656 from SLVT to LVT; RVT 31.0%, SLVT 19.3%; setup 20.4 ps, hold 8.5 ps

Cells by Vt (``make vt-mix``, fill and taps left out, clock-tree and hold
cells counted):

.. list-table::
   :header-rows: 1

   * - Cells
     - Before
     - After
   * - LVT
     - 25,615 (78.4%)
     - 16,236 (49.7%)
   * - SLVT
     - 6,987 (21.4%)
     - 6,302 (19.3%)
   * - RVT
     - 62 (0.2%)
     - 10,126 (31.0%)
   * - standard-cell leakage at TT, ``make leakage`` (uW)
     - 81.4
     - 70.6
   * - standard-cell leakage at TT, sign-off (uW)
     - 107.3
     - 91.8
   * - leakage at TT with the memories, sign-off (mW)
     - 1.138
     - 1.123
   * - setup, func, SS, sign-off (ps)
     - +27.0
     - +27.0
   * - hold, func, FF, sign-off (ps)
     - +7.5
     - +7.7

``scripts/vt_mix.py --check`` failed on the routed layout before the
recovery (``FAIL  RVT 0.2% (at least 30%)``) and passes after it.
``make leakage`` reads the layout with no activity; sign-off's figure comes
from its workload run on extracted wires, so the two differ. The memories'
1.031 mW is their views' figure, which no Vt choice moves. Of the standard
cells' leakage, SLVT cells on paths within 90 ps of their limit carry most
of what is left.

The third sign-off (``build/signoff/full3``, recorded in ``signoff.csv``)
ends::

  SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran the layout's own checks and the whole sign-off on
the same database (the hooks moved to their final places rebuilt it byte
for byte): the floorplan and scan check, the extracted clock report, the Vt
mix and the scan flush passed, and sign-off ended::

  SIGNOFF PASS rim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Layout picture
--------------

.. image:: rim_layout.png

``make picture-floorplan`` drew this from the final database that ``make
signoff`` read, with no routing: standard cells in the colour of their unit,
the clock tree, repair buffers and two top-level ties in darker greys, fill
and tap cells in pale grey, the eight memories outlined, named and tinted in
their unit's colour, the keep-out hatched red, and the pins as ticks along
the west and south edges. A cell takes its unit from its name, which
synthesis prefixes with the unit's instance (26,171 cells), or else from the
units of the cells on its nets (573 cells).

Not checked or still open
-------------------------

- The scan flush runs without delays.
- The DRC deck ran on 41 of the die's 204 windows, as sign-off chooses.
- The bump positions and the 2 and 3 mW of the memories are assumptions,
  so the IR figures are estimates.
- Four warnings of a missing via remain where memory straps meet the M6 straps at a
  macro edge; the grid check passes.
- The clock report's bound on the port registers (30 ps from the mean)
  was seen to fail once, with the bound set to 5 ps on the final layout's
  latencies (``clock_report: FAILED``); at 30 ps it passes with 13.9 ps.
