Hohoe-RIM integration notes
===========================

Hohoe-RIM is one hard macro that estimates the delay of remote interference
for one sector carrier. The SoC holds three instances, one per sector
carrier, each with its own clocks, reset, streams, AXI4-Lite slave and
interrupt. These notes list what the SoC must provide and what it receives.
Ports, registers and run rules are in the Hohoe-RIM interface document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Mode func
     - Mode shift
     - Source and alignment
   * - ``clk``
     - 1.125 GHz (888.9 ps)
     - 200 MHz (5 ns)
     - SoC clock controller
   * - ``axil_clk``
     - 562.5 MHz (1,777.8 ps)
     - 200 MHz (5 ns)
     - divided from ``clk``; every rising edge of ``axil_clk`` coincides
       with a rising edge of ``clk``

The two clock pins of an instance may arrive up to 20 ps apart. The
constraints add that skew to the uncertainty of every path between the
two clocks, in both modes (47 ps for setup and 28 ps for hold, against 27
and 8 ps within one clock), so the SoC must hold the two pins to it. In
shift mode both pins carry the same 200 MHz test clock, edge-aligned.

The macro's own trees, extracted on the final layout at SS, put the
registers of ``clk`` 181 to 211 ps (mean 190.5 ps) behind the pin and those
of ``axil_clk`` 182 to 186 ps behind theirs. The port budgets below count
from the mean arrival at each clock's registers, so an SoC that balances
to the Liberty models' clock pins needs no further allowance.

Reset
-----

``rst_n`` is active low, synchronous to ``clk``, and must stay low for at
least 16 ``clk`` cycles with both clocks running. It resets both clock
domains. For 4 ``clk`` cycles after it rises every ready and valid output
and ``irq`` stay low. The interface document (Reset) gives the full rule.

Ports
-----

Input and output delays count from the mean clock arrival at the macro's
registers. The constraints assume that every input is driven by a
``BUFx2_ASAP7_75t_R`` and that every output drives 4 fF, in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, func (ps)
     - Output delay, func (ps)
     - Shift (ps)
   * - ``s_smp_*``
     - clk
     - 450
     - 450
     - 1,000
   * - ``s_prb_*``
     - clk
     - 350
     - 350
     - 1,000
   * - ``m_rpt_*``, ``irq``
     - clk
     - 400
     - 400
     - 1,000
   * - ``s_axil_*``
     - axil_clk
     - 800
     - 800
     - 1,000
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - clk
     - 400
     - 
     - 1,000
   * - ``scan_out``
     - clk
     - 
     - 400
     - 1,000

Every hold budget is 0 ps. ``m_rpt_tready``, ``s_axil_bready`` and
``s_axil_rready`` reach the macro's valid registers through logic, so the
SoC must register them at its side or meet the budget above.

Interrupt and software
----------------------

From release 1.2 on, ``irq`` can follow STATUS.DETECTED (bit 3), which a
report with ``detected`` = 1 sets, alone: software that wants an interrupt
only for a detected remote interferer sets IRQ_ENABLE to 0x8. A driver
written for 1.1 must be changed in two places (interface, Register map):

* it must write 0 to every IRQ_ENABLE bit that it does not use, because
  bit 3 is now an enable, and
* it must clear STATUS by writing back the bits that it read, because a
  clear of bits 2:0 alone leaves DETECTED set, and with DETECTED enabled
  ``irq`` then stays high.

The two new registers sit on ``clk`` (``status``) and ``axil_clk``
(``irq_enable``), which stay synchronous, so the SoC sees no new
crossing. The ``irq`` port, its budget and its reset behaviour are
unchanged.

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains, from
``scan_in[i]`` to ``scan_out[i]``, of 284 or 285 flip-flops each. Each
chain passes its input unchanged: the scan flip-flops invert, and a chain
of odd length ends in an inverter. ``scan_en`` reaches every scan enable
and every clock gate's test enable through buffers only, so raising it
opens all 62 clock gates. The test controller holds ``scan_en`` high for
the whole shift, with both clocks at 200 MHz, and low in functional
operation. The chains follow the clock tree, so their order differs from
release to release. The chain order of the final layout is written to
``build/flow/scan_chains.tsv``, one line for each flop with its chain, its
position from ``scan_in`` and its instance name as the layout database
writes it (brackets escaped with a backslash). In release 1.2 the ECO adds
``u_ctrl.status[3]`` to chain 13 and ``u_axil.irq_enable[3]`` to chain 15,
which become 285 flops long and end in an inverter, so the chains are 14
of 285 and 2 of 284 flops. Its order is in
``build/flow/scan_chains_eco1.tsv``.

Physical
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 166.914 x 111.51 um (18,613 um2), a 3:2 rectangle, longer east-west
   * - Core
     - 162.594 x 107.19 um, 2.16 um from each die edge
   * - Sample and PRB streams
     - west edge, M4
   * - Report stream, ``irq``, AXI4-Lite, clocks, ``rst_n``, scan
     - south edge, M5
   * - Signal routing
     - M1 to M7, blocked to the SoC over the whole die, except the keep-out
   * - Supply grid
     - M8 and M9; the supply pins are the M9 straps (1.6 um, 10 um pitch,
       VSS and VDD alternating north-south)
   * - Keep-out
     - 25 x 25 um at the north-east corner (141.914 to 166.914 um east,
       86.51 to 111.51 um north): no cells and no M1 to M4 routing, for the
       SoC's process and thermal monitor
   * - Memories
     - seven ``fakeram_256x64`` (bins and ramp) and one
       ``fakeregfile_128x64`` (history), all black boxes in the GDS

Power
-----

The macro has one supply, VDD and VSS at 0.7 V. Its IR-drop figure assumes
the bump map below, which the SoC's package has not fixed: 16 um square
pads on a 40 um checkerboard, each pad fed where its net's M9 straps cross
it, and the memories at the specification's power.

.. list-table::
   :header-rows: 1

   * - Net
     - Pad centres (um from the die's south-west corner)
   * - VDD
     - (25.957, 35.755), (105.957, 35.755), (65.957, 75.755), (145.957, 75.755)
   * - VSS
     - (60.957, 35.755), (140.957, 35.755), (20.957, 75.755), (100.957, 75.755)

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Power (mW each)
   * - ``fakeram_256x64``
     - 7
     - 2.0
   * - ``fakeregfile_128x64``
     - 1
     - 3.0

With these, the worst static drop within the macro is 2.58% on VDD and
2.38% on VSS against the 3% per rail. Both figures are estimates until the
SoC's bump map and the memories' own power views replace the assumptions,
and the drop in the SoC's grid down to the M9 pins adds to them.

Leakage and Vt mix
------------------

The standard cells are a mix of LVT, SLVT and RVT. After routing, cells
with slack are moved to RVT, and SLVT cells to LVT, without new routing.
The figures come from each release's sign-off (its TT power, from the
workload run on extracted wires) and from ``make vt-mix`` on the same
layout. Before its Vt recovery, the 1.0 layout leaked 1.138 mW with 0.2%
RVT and 21.4% SLVT cells (Vt recovery in the routing run record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Standard-cell area
     - 4,749.4 um2
     - 4,612.7 um2
     - 4,619.8 um2
   * - Leakage at TT, standard cells
     - 91.8 uW
     - 69.8 uW
     - 69.9 uW
   * - Leakage at TT, memories (their views' figure)
     - 1.031 mW
     - 1.031 mW
     - 1.031 mW
   * - Leakage at TT, total
     - 1.123 mW
     - 1.101 mW
     - 1.101 mW
   * - Power at TT, total (standard cells)
     - 52.70 mW (7.41 mW)
     - 52.59 mW (7.31 mW)
     - 52.60 mW (7.31 mW)
   * - Cells in RVT / LVT / SLVT
     - 31.0% / 49.7% / 19.3%
     - 31.0% / 56.8% / 12.2%
     - 30.9% / 57.0% / 12.2%

Hand-off views
--------------

``make views`` writes the views from the signed-off final database, from
release 1.2 on the ECO's layout, into ``build/views/``, and ``make views-check`` reads each back and checks it.
Each check was seen to fail on a bad copy (``make views-check-faults``);
the views' run record lists them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners or modes
   * - GDS, standard cells merged
     - ``rim.gds``
     - 
   * - LEF abstract
     - ``rim.lef``
     - 
   * - Liberty timing model
     - ``rim_slow.lib``, ``rim_typical.lib``, ``rim_fast.lib``
     - SS, TT, FF
   * - Netlist of the routed design
     - ``rim.v``
     - 
   * - Parasitics
     - ``rim_slow.spef``, ``rim_typical.spef``, ``rim_fast.spef``
     - SS, TT, FF
   * - Constraints
     - ``rim_func.sdc``, ``rim_shift.sdc``
     - func, shift

* The GDS holds the memories as empty cells of their names. The memory
  vendor's GDS of ``fakeram_256x64`` and ``fakeregfile_128x64`` fills them
  at integration.
* The LEF blocks M1 to M7 over the die except the keep-out, which stays
  open on M1 to M4, and M5 to M7 over the whole die. The M8 straps are
  obstructions as drawn, and M9 holds the supply pins only.
* Each timing model is written with one corner loaded, from the functional
  constraints without the driving cell (which would otherwise be counted
  into every arc) and with ``scan_en`` free, so the scan ports keep their
  arcs. The models already contain the constraints' derates and clock
  uncertainty, so a top that derates the macro's instance counts them
  twice.
* The memories have a typical view only, which the constraints use at
  every corner with twice the standard cells' derate. Every memory path in
  the timing models is therefore an estimate.
* ASAP7 has one set of extraction rules, so the three SPEF files carry the
  same wires.
* The SDC files are plain SDC, written by ``make views`` from the
  project's constraints. Each clock's port budgets count from the clock
  pin of one named register (``-reference_pin``), the one nearest the mean
  clock arrival at all three corners, so a port path's slack can differ
  from sign-off's by up to 0.22 ps.
* The SPEF files come from OpenROAD's extraction of the final DEF, the one
  that sign-off times. OpenSTA reading only the hand-off netlist, SPEF and
  SDC with the kit's libraries gives sign-off's worst setup slack at SS and
  hold slack at FF in both modes, within 0.28 ps for release 1.1 (0.06 ps
  for 1.0).
* In shift, OpenSTA stops the rising clock at every clock gate of the
  kit's own views while ``scan_en`` is held at 1, and leaves the gated
  registers untimed. ``make views`` therefore times shift with run-time
  copies of the kit's sequential views without the condition on the
  gates' falling arc. An SoC that times the macro in shift with OpenSTA
  needs the same change.
* The timing models' hold arcs are written with no driver at the ports.
  The SoC's own driver then adds to the hold margin.
* ``scan_in[15:14]`` and ``scan_out[15]`` have their model arcs against
  ``axil_clk``, because those chain ends are AXI4-Lite registers. Their SDC
  budget counts from ``clk``, which is edge-aligned with it.
* The netlist leaves out tap, fill and decap cells.

The 1.2 GHz grade
-----------------

From release 1.3 the macro also comes as a 1.2 GHz grade, for SoCs whose
baseband clock runs at that rate. It has release 1.2's function, ports,
registers and run rules, cycle for cycle, and the same footprint, so an
SoC takes either grade in the same slot. Only what differs from the notes
above is listed here; the figures come from the grade's sign-off (run
record, The 1.2 GHz grade).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz (release 1.2)
     - 1.2 GHz grade (release 1.3)
   * - ``clk`` in func
     - 888.9 ps
     - 833.3 ps
   * - ``axil_clk`` in func
     - 1,777.8 ps
     - 1,666.6 ps, exactly twice ``clk``, edge-aligned with every second
       ``clk`` edge
   * - Shift, uncertainty, clock-pin skew, port budgets, reset length
     - as above
     - the same; port budgets in ps, not in shares of the period
   * - Registers of ``clk`` behind the pin at SS, extracted
     - 186.7 to 207.3 ps (mean 195.9 ps)
     - 203.7 to 250.7 ps (mean 216.5 ps); the 11 registers over 230 ps
       share a leaf with bin banks 0 and 1
   * - Registers of ``axil_clk`` behind the pin at SS, extracted
     - 184.6 to 188.8 ps (mean 186.3 ps)
     - 183.3 to 187.0 ps (mean 185.3 ps)
   * - Die, core, keep-out, pins and their order, layers, M9 supply pins
     - as in Physical
     - the same; the LEF abstracts of the two grades have the same
       outline, signal pins and supply pins
   * - Memory power assumed for the IR drop
     - 2.0 mW each ``fakeram_256x64``, 3.0 mW the ``fakeregfile_128x64``
     - 2.14 mW and 3.2 mW
   * - Static IR drop, VDD / VSS
     - 2.62% / 2.38%
     - 2.80% / 2.54% (estimates, on the same assumed bump map)
   * - Power at TT, total (standard cells)
     - 52.60 mW (7.31 mW)
     - 56.19 mW (7.89 mW)
   * - Leakage at TT, standard cells / total with the memories
     - 69.9 uW / 1.101 mW
     - 84.3 uW / 1.115 mW
   * - Standard-cell area
     - 4,619.8 um2
     - 4,780.7 um2
   * - Cells in RVT / LVT / SLVT
     - 30.9% / 57.0% / 12.2%
     - 31.0% / 54.5% / 14.5%
   * - Scan chains
     - 14 of 285 flops, 2 of 284 (chains 12 and 14)
     - 14 of 285 flops, 2 of 284 (chains 14 and 15), other flops in another
       order

* ``make grade-views`` writes the grade's hand-off views into
  ``build/g1200/views/`` and checks them as ``make views-check`` does:
  the same files as in Hand-off views, with the grade's clocks in the
  timing models and the SDC. The notes on the views above hold for them.
* A top that swaps one grade for the other keeps its floorplan, pins and
  supply connections; it needs the grade's timing models, SDC and netlist,
  and the test program needs the grade's chain record
  (``build/g1200/scan_chains.tsv``).
* The grade's memory timing, like the 1.125 GHz macro's, rests on the
  memories' typical-only views with twice the cells' derate, and its IR
  drop on the assumed bump map and memory powers.

The portrait derivative
-----------------------

From release 1.4 the 1.125 GHz macro also comes as a derivative for a
slot of aspect 2:3, longer north-south, for SoCs that place it in a
column. It has release 1.2's function, ports, registers, run rules,
clocks, port budgets and modes, cycle for cycle. Only the footprint
differs, so a top takes it in a slot of its own, not in the 1.x slot. What
differs from the notes above is listed here.

Footprint
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz (release 1.2)
     - Portrait derivative (release 1.4)
   * - Die (LEF outline, origin 0 0)
     - 166.914 x 111.51 um (18,613 um2)
     - 111.51 x 166.86 um (18,606.6 um2)
   * - Core
     - 2.16 to 164.754 um east, 2.16 to 109.35 um north
     - 2.16 to 109.35 um east, 2.16 to 164.70 um north
   * - Keep-out (no cells, no M1 to M4 routing)
     - 141.914 to 166.914 um east, 86.51 to 111.51 um north
     - 86.51 to 111.51 um east, 141.86 to 166.86 um north
   * - West edge, M4, 332 pins
     - 1.1 order
     - 1.1 order; the 261 ``s_smp_*`` pins from 3.31 to 82.28 um north, the
       71 ``s_prb_*`` pins from 84.69 to 120.33 um
   * - South edge, M5, 282 pins
     - 1.1 order, from 75.68 um (``scan_in[0]``) to 163.61 um; ``clk`` at
       83.46 um
     - 1.1 order, from 3.16 um (``scan_in[0]``) to 89.47 um
       (``s_axil_wvalid``); the clock group at a 0.432 um pitch with
       ``clk`` at 10.94 um (the nineteenth pin from the west) and
       ``axil_clk`` at 11.37 um; ``irq``, the report stream and AXI4-Lite
       from 19.29 um at about 0.286 um
   * - M9 supply pins, 1.6 um wide at a 10 um pitch, running north-south
     - VSS at 5.957 + 10k um, VDD at 10.957 + 10k um from the west edge
     - VSS at 8.255 + 10k um (k = 0 to 10), VDD at 13.255 + 10k um
       (k = 0 to 9)
   * - Scan chains
     - 14 of 285 flops, 2 of 284 (chains 12 and 14)
     - 14 of 285 flops, 2 of 284 (chains 14 and 15), in the derivative's own
       order (``build/portrait/scan_chains.tsv``)

The pins along each edge are in the same order as in 1.2, so the SoC's
buses keep their bit order, but every pin position is new. The
derivative's sign-off holds its ports and pin order to the 1.1 layout.
No pin sits on the north or east edge, and none lies in front of a memory.

Power
~~~~~

The IR-drop figure of the derivative assumes the 1.x bump map laid out
again over its die: 16 um square pads on a 40 um checkerboard, 2 x 4 pads,
each fed at the M9 straps of its net that cross it (two straps, three
points each, 24 feed points a net). The memories are at the
specification's power (2.0 and 3.0 mW), as in 1.2.

.. list-table::
   :header-rows: 1

   * - Net
     - Pad centres (um from the die's south-west corner)
   * - VDD
     - (35.755, 23.43), (75.755, 63.43), (35.755, 103.43), (75.755, 143.43)
   * - VSS
     - (75.755, 23.43), (35.755, 63.43), (75.755, 103.43), (35.755, 143.43)

Figures
~~~~~~~

The figures below come from the release run, except those marked as
development figures. Those come from the development runs from commit
6dfefdb on, and the release run renews them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz (release 1.2)
     - Portrait derivative (release 1.4)
   * - Setup slack, func, SS
     - +18.2 ps
     - +16.2 ps
   * - Hold slack, FF
     - +8.8 ps
     - +9.6 ps
   * - Skew of ``clk`` at SS; port registers from the mean
     - 21.5 ps; within 11.2 ps (extracted)
     - 15.4 ps; within 6.5 ps (extracted)
   * - Routed wire length
     - 181,514 um
     - 191,991 um
   * - Standard-cell area and utilization
     - 4,619.8 um2, 56.8% of the core
     - 4,698.8 um2, 57.2% of the core
   * - Placed cells
     - 31,168 standard cells and 8 memories
     - 31,879 standard cells and 8 memories
   * - Power at TT, total (mW)
     - 52.60
     - 52.77 (standard cells 7.48)
   * - Leakage at TT without activity, total (standard cells), before the
       Vt recovery
     - not measured
     - 1.1269 mW (95.7 uW)
   * - Leakage at TT without activity, total (standard cells), after the
       Vt recovery
     - standard cells 55.2 uW
     - 1.0888 mW (57.6 uW)
   * - Cells in RVT / LVT / SLVT
     - 30.9% / 57.0% / 12.2%
     - 31.0% / 57.3% / 11.7%
   * - Static IR drop, VDD / VSS (%)
     - 2.62 / 2.38
     - 2.92 / 2.26 (estimates, on the assumed bump map)

The die is 18,606.6 um2. The figures come from the sign-off of each layout
(run record, The portrait derivative), except leakage without activity,
which ``make portrait-leakage`` measures on the router's database and on
the final one.

* The clock pins sit near the west end of the south edge, about 130 um
  from the centre of the core, so the derivative's insertion delay is
  longer than 1.2's. The path is common to every register, and the port
  budgets count from the mean arrival at the registers, as in 1.2, so an
  SoC that balances to the timing models' clock pins needs no further
  allowance.
* ``make portrait-views`` writes the derivative's hand-off views into
  ``build/portrait/views/``: GDS, LEF, Liberty models (slow, typical and
  fast), netlist, SPEF and the SDC of func and shift, with the ports and
  modes of 1.2. It checks them as ``make views-check`` does, and also
  compares the order of the LEF's pins along each edge with the 1.2 LEF.
  The notes in Hand-off views hold for them.
* The memory timing rests on the memories' typical-only views with twice
  the cells' derate, and the IR drop on the assumed bump map and memory
  powers, as in 1.2.

The spare-cell base and its metal-only ECO
------------------------------------------

Release 1.5 brings two layouts of the 1.125 GHz macro. ``rim_spare`` is a
base revision with 34 groups of spare cells, so that later changes can be
made in metal only. ``rim_eco2`` is that base with CTRL.SINGLE added in
metal. ``rim_eco2`` is the layout to integrate for release 1.5.

Footprint and views
~~~~~~~~~~~~~~~~~~~

Both layouts keep the 1.125 GHz footprint of Physical above: the die, the
core, the keep-out, the pins and their order along each edge, the layers
and the M9 supply pins. Their sign-off holds ports, pins, pin order and
outline to the 1.1 final layout, and the ECO's sign-off holds the same,
with every cell and the M8 and M9 wiring, to the base. Both drop into the
slot of release 1.2 with the same LEF.

``make eco2-views`` writes the hand-off views of ``rim_eco2`` into
``build/spare/views/`` from its signed-off layout, with the 1.125 GHz
constraints, and checks them as ``make views-check`` does. It also
compares the LEF's outline and the order of its pins along each edge with
the 1.2 LEF. The notes in Hand-off views hold for these views, with two
additions:

* The netlist and the GDS hold the spare cells, named
  ``spare_g<group>_<type><k>``. An unused spare has its inputs tied to its
  group's tie cell and its output open, and an unused spare flop has its
  D pin tied. An SoC's checks of unloaded cells and tied inputs must let
  them pass.
* The ECO uses 12 spare gates and one spare flop, which holds SINGLE and
  keeps its spare name. The ECO's assignment record
  (``build/spare/reports/asap7/rim/eco2/assignment.tsv``) names each.

Clocks, reset, port budgets and modes are those of release 1.2. The spare
flops are sinks of the trees, on both clocks over the control unit and the
AXI4-Lite slave and on ``clk`` elsewhere. The ECO leaves the trees as they
are.

Scan
~~~~

The base's 68 spare flops are scan flops on the chains, so the chains hold
4,626 flops: chains 0 and 1 hold 290, and chains 2 to 15 hold 289. Each
chain still passes its input unchanged. The ECO changes no chain, and the
flop that holds SINGLE stays on its chain. The test program needs the
base's chain record, which ``make signoff`` writes to
``build/spare/scan_chains.tsv``.

Software
~~~~~~~~

The software-visible change of release 1.5 is CTRL bit 1, SINGLE
(interface, Register map and Stop at a report). While SINGLE is 1 the
block stops itself when it loads a report, and software starts the next
run with CTRL.RUN = 1. With SINGLE = 0 the block behaves as release 1.2.

Bits 31:1 of CTRL ignore writes before release 1.5, and the 1.2 rule on
unused bits names IRQ_ENABLE only. A 1.2 driver that writes
CTRL = 0xFFFF_FFFF therefore sets SINGLE on release 1.5. The block stops
at its first report, both readies stay low and both sources stall,
because that driver never writes RUN = 1 again (design review of release
1.5, S3). From release 1.5 software must:

* write 0 to every bit that the register map does not name, in every
  register, since a later release may give such a bit a meaning;
* write CTRL with bit 1 set only when it wants the block to stop at each
  report, and then start each run after it has seen the previous report's
  REPORT_DONE;
* keep the two rules of release 1.2 (Interrupt and software).

A driver written for 1.2 that writes CTRL as 0x1 to start and 0x0 to stop
needs no change.

Figures
~~~~~~~

The figures below come from the release run's sign-off of ``rim_eco2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.5 (``rim_eco2``)
   * - Power at TT, total (standard cells)
     - 52.60 mW (7.31 mW)
     - 52.74 mW (7.45 mW)
   * - Leakage at TT, standard cells / total with the memories
     - 69.9 uW / 1.101 mW
     - 67.9 uW / 1.099 mW
   * - Static IR drop, VDD / VSS
     - 2.62% / 2.38%
     - 2.53% / 2.39%
   * - Standard-cell area
     - 4,619.8 um2
     - 4,706.8 um2 (57.3% of the core)

The spare cells take 61.0 um2 of that area, 476 cells in RVT, and the
spare flops add 68 sinks to the trees. The IR drop is an estimate on the
assumed bump map of Power above, and the memory timing rests on the
memories' typical-only views, as in 1.2.

The derivative with single-port memories
----------------------------------------

From release 1.6 the 1.125 GHz macro also comes as ``rim_1rw``, a
derivative for SoCs whose memory compiler offers single-port macros only
in this block's sizes. It holds thirteen ``fakeram7_128x64`` macros in
place of 1.x's eight, and has release 1.5's function, ports, registers,
run rules, clocks, port budgets and modes, with the AXI4-Lite write timing
and the readies in reset of the interface, Release 1.8: a register write
takes 6 cycles and a command write 8, AWREADY and WREADY rise together,
and every ready is low from the first cycle of its domain's reset. A
driver written for release 1.5 needs no change. It takes the slot of
release 1.2 with the same LEF outline and pin order. What differs from
the notes above is listed here.

Footprint and views
~~~~~~~~~~~~~~~~~~~

The die, the core, the keep-out, the pins and their order along each
edge, the signal layers and the M9 supply pins are those of Physical
above. The floorplan takes the pin sites from the 1.1 floorplan and stops
when a memory or its halo would stand in front of one of them. The
derivative's sign-off configuration holds ports, pins, pin order and
outline to the 1.1 final layout. The check starts from a copy of that DEF
without its memories, whose views the configuration does not read. In the
sign-off of the release 1.8 layout (``make 1rw-signoff`` at commit
37c751b) it found no change in ports, pins, pin order or outline (release
notes, Release 1.8).

``make 1rw-views`` writes the hand-off views of the derivative into
``build/1rw/views/`` with its own constraints, and checks them as ``make
views-check`` does. It also compares the LEF's outline and the order of
its pins along each edge with the 1.2 LEF, and a copy with two sample
pins swapped and a copy one site wider must each fail that comparison.
On the signed-off release 1.8 layout, the one handed over, every view
and check passed in 7 min 57 s (``make 1rw-views`` in the build folder of
the release 1.8 run, at commit 37c751b). The SDC's worst slacks lie
within 0.137 ps of sign-off's, and the LEF's outline and pin order equal
1.2's (run record, Hand-off views and their checks). The
notes in Hand-off views hold for these views, with these additions:

* The GDS holds the thirteen memories as empty cells named
  ``fakeram7_128x64``. The memory vendor's GDS fills them at integration.
* The M8 obstructions of the LEF follow the derivative's own M8 straps
  (Power grid below), so they differ from 1.2's. Pins, outline and the
  blocked layers do not.
* The netlist and the GDS hold 45 groups of spare cells, named
  ``spare_g<group>_<type><k>`` on the grid and ``spare_c<group>_<type><k>``
  where a group was added to reach a pin channel or a corner. An unused
  spare has its inputs tied to its group's tie cell and its output open,
  and an unused spare flop has its D pin tied. The insertion's record is
  ``build/1rw/spares.tsv``.
* The timing models and the SDC time the memory paths with the typical
  view of ``fakeram7_128x64`` and twice the cells' derate, as 1.x's. Those
  paths are estimates.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Use
     - Site (x, y of the macro, um)
   * - ``u_rsum.u_hist.u_macro``
     - history of the last 128 records
     - 75.114, 32.400, centre, pins west
   * - ``u_bins.u_bank[0..8].u_sram.u_macro``
     - 1,096 bins, bin k in bank k mod 9
     - banks 0 to 6 in the north band, columns 3 to 6; banks 7 and 8
       below the keep-out at 148.014, 62.910 and 37.260
   * - ``u_ramp.u_bank[0..2].u_sram.u_macro``
     - 273 PRB words, PRB p in bank p mod 3
     - the west column pair of the north band, bank 0 at 2.160, 87.750

The design specification (Release 1.6, Footprint and floorplan) lists
every site. Each macro is 16.72 x 21.6 um, with all signal pins on its
west edge on M4 and 1.x's 2 um halo. The lower site of the west-most
column is left empty, because it would stand in front of the
``s_prb_*`` pins, and so is the lower site of column 3.

Power
~~~~~

The requirements assume 2 mW for each single-port macro, so the thirteen
memories are assumed at 26 mW, against 17 mW for 1.x's eight. The
sign-off's power check adds that 2 mW to each memory's own power at the
workload from its Liberty view, which is mostly the clock pin's internal
energy. In the sign-off of the release 1.8 layout (``make 1rw-signoff``
at commit 37c751b) it counted 68.35 mW for the thirteen, 5.26 mW a memory
on average, and the IR drop rests on those currents (run record, Sign-off
of the routed layout, Release 1.8).

The M9 straps, the supply pins and the assumed bump map of Power above
are unchanged, since the derivative takes 1.x's slot. The grid below M9
is denser, so that the memories' current reaches the pads:

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.125 GHz (release 1.2)
     - Derivative
   * - M9
     - 1.6 um at a 10 um pitch, the supply pins
     - the same
   * - M8
     - 1.6 um at a 10 um pitch
     - 2.0 um at a 6 um pitch, with M8-M9 vias at every M9 strap
   * - M7
     - 0.544 um at a 10.8 um pitch
     - 0.544 um at a 2.7 um pitch
   * - M5 over the memories and their halos
     - 0.12 um at a 2.16 um pitch
     - 0.12 um at a 1.08 um pitch

M1, M2, M5 and M6 of the core are 1.x's. The SoC's grid connects to the
M9 pins as for 1.x, and M8 and M9 stay power layers. The denser M7 takes
tracks from signals, which keep 41% of the layer over the core.

Constraints
~~~~~~~~~~~

The derivative's constraints are ``constraints/rim_1rw_func.sdc`` and
``constraints/rim_1rw_shift.sdc``. They equal 1.x's but for the memory
derate, which names ``fakeram7_128x64`` in place of 1.x's two macros, so
clocks, uncertainties, port budgets, driver and load are those of Clocks
and Ports above. The hand-off SDC of ``make 1rw-views`` is written from
them.

Scan
~~~~

The derivative's 4,871 registers and 90 spare flops are scan flops on the
16 chains, 4,961 flops in all: 1 chain holds 311 and 15 hold 310. Each
chain still passes its input unchanged. The test program needs the
derivative's chain record, which ``make signoff`` writes to
``build/1rw/scan_chains.tsv``.

Figures
~~~~~~~

The derivative's figures are those of its release 1.8 layout. They come
from its sign-off and the project's clock report, ``make 1rw-signoff
THREADS=6 SIGNOFF_ARGS=--record`` at commit 37c751b in the build folder of
the release 1.8 run (run record, Sign-off of the routed layout, Release
1.8). The leakage without activity comes from ``make 1rw-leakage`` on the
same final layout in that build (run record, The reset repair's layouts,
Leakage of the signed-off layouts). The figures of release 1.2 come from
``rim_eco1`` in the release 1.8 run at commit cf165af and equal those of
the release 1.5 run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Derivative
   * - Setup slack, func, SS / FF
     - +18.2 / +245.7 ps
     - +16.7 / +249.7 ps
   * - Hold slack, func and shift, FF
     - +8.8 ps
     - +8.6 ps
   * - Setup slack, shift, SS
     - +3,553.0 ps
     - +3,558.7 ps
   * - Port budgets
     - met
     - met; worst output setup slack +241.1 ps at SS (``s_smp_tready``),
       worst output hold slack +41.4 ps at FF (``scan_out[9]``)
   * - Port registers of ``clk`` from the mean arrival, SS
     - within 11.2 ps
     - within 7.7 ps (limit 44.4 ps); ``axil_clk`` within 1.9 ps
   * - Skew of ``clk`` at SS
     - 21.5 ps
     - 16.6 ps
   * - Registers of ``clk`` behind the pin at SS, extracted
     - 186.7 to 207.3 ps (mean 195.9 ps)
     - 203.2 to 219.5 ps (mean 210.9 ps)
   * - Registers of ``axil_clk`` behind the pin at SS, extracted
     - 184.6 to 188.8 ps (mean 186.3 ps)
     - 212.2 to 217.3 ps (mean 215.0 ps)
   * - Clock slew at TT, worst
     - 27.1 ps
     - 27.2 ps
   * - Static IR drop, VDD / VSS
     - 2.62% / 2.38%
     - 2.91% (20.3 mV) at ``u_ramp.u_bank[0]`` / 1.92% (13.5 mV) at
       ``u_bins.u_bank[7]``
   * - Power at TT, total (memories)
     - 52.60 mW (45.29 mW)
     - 76.45 mW (68.35 mW)
   * - Leakage at TT in the workload, total
     - 1.101 mW
     - 1.747 mW
   * - Leakage at TT without activity, after the Vt recovery, total
       (standard cells)
     - standard cells 55.2 uW
     - 1.7306 mW (54.9 uW); the memories' views give 1.6757 mW
   * - Standard-cell area, utilization of the core
     - 4,619.8 um2, 56.8%
     - 4,931.6 um2, 55.6%
   * - Placed standard cells
     - 31,168
     - 33,101, with 630 spare cells

* The memories' power is their Liberty figure plus the 2 mW of the
  requirements, so power and IR drop are estimates. VDD keeps 0.09 points
  to its 3% limit. The IR drop also rests on the assumed bump map of Power
  above, and the SoC's own drop down to the M9 pins adds to it.
* The memories have a typical timing view only, used at every corner
  with twice the cells' derate, so every memory path in these figures and
  in the timing models is an estimate, as in 1.2.
* The clock pins stand where 1.x's do, and the registers of ``clk`` lie
  about 15 ps, those of ``axil_clk`` about 29 ps, further behind them than
  in 1.2. The port budgets count from
  the mean arrival at the registers, as in 1.2, so an SoC that balances to
  the timing models' clock pins needs no further allowance.

Release 1.7: the low-power revision
-----------------------------------

From release 1.7 the 1.125 GHz macro also comes as ``rim_lp``, a revision
of release 1.5 whose memory clock pins are gated by their accesses. It has
release 1.5's function, ports, registers, run rules, clocks, port budgets
and modes, with the AXI4-Lite write timing and the readies in reset of the
interface, Release 1.8: a register write takes 6 cycles and a command
write 8, AWREADY and WREADY rise together, and every ready is low from the
first cycle of its domain's reset. A driver written for release 1.5 needs
no change. It takes the slot of release 1.2 with the same LEF outline and
pin order. What differs from the notes above is listed here.

Footprint and views
~~~~~~~~~~~~~~~~~~~

The die, the core, the keep-out, the memory sites, the pins and their
order along each edge, the signal layers and the M8 and M9 straps are
those of Physical above, so the bump map is unchanged. The revision's
sign-off configuration holds ports, pins, pin order and outline to the
1.1 final layout; in the release 1.8 run at commit cf165af it found no
change in any of them. ``make lp-views`` writes the hand-off views into
``build/lp/views/`` and checks them as ``make views-check`` does, and it
compares the LEF's outline and pin order with the 1.2 LEF. The views were
last built and checked on the release 1.7 layout, built at commit
4fa2400, where every check passed (release notes, Release 1.7). They have
not been built or checked on the release 1.8 layout, which replaced it and
is the layout handed over. As in the spare base, the netlist and the GDS
hold 45 groups of spare cells, and the insertion's record is
``build/lp/spares.tsv``.

Memory clocks
~~~~~~~~~~~~~

Each memory clock pin is driven by a clock gate of its own inside the
block, ``ICGx4_ASAP7_75t_R``, placed beside the pin, whose enable comes
from a register beside it. The memories' clock pins see an edge only in a
cycle with an access, so a memory vendor's model that needs a free-running
clock (for a refresh, a built-in self-test or a retention mode) does not
fit this revision. The fake memories of the kit need none. The gates'
test enables are tied low: in scan shift the memories take whatever
accesses the chains shift through the enable registers, and their
contents are lost, as in 1.x.

Power
~~~~~

The revision's sign-off of its release 1.8 layout, in the release run at
commit cf165af, read 26.70 mW at TT on the workload (release 1.5:
52.74 mW), 19.19 mW of it in the memories, of which 17 mW is the
requirements' assumed 2 and 3 mW per macro. The static drop on the same
assumed bump map read 1.16% (8.1 mV) on VDD and 1.16% (8.1 mV) on VSS
(release 1.5: 2.53% and 2.39%), with each memory at its Liberty power
plus its 2 or 3 mW (run record, Sign-off of the routed layout, Release
1.8). These are estimates, as the memories' views are typical only. The
release notes, Release 1.8, give the revision's other figures.
