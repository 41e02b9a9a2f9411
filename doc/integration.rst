Hohoe-RIM integration notes
===========================

Hohoe-RIM is one hard macro, instantiated three times in the SoC (one per
sector carrier). These notes list what the SoC must provide and what it
receives. Ports, registers and run rules are in the Hohoe-RIM interface
document.

Clocks and reset
----------------

* ``clk`` is 1.125 GHz and ``axil_clk`` is 562.5 MHz, both from the SoC's
  clock controller. Every rising edge of ``axil_clk`` coincides with a
  rising edge of ``clk`` at the macro's pins, within 20 ps. The macro's
  constraints time every path between the two clocks with that skew added
  to the uncertainty, so the SoC must hold the two pins to it.
* In scan shift both clock ports run at 200 MHz, edge-aligned.
* ``rst_n`` is synchronous to ``clk``, active low, and must stay low for at
  least 16 ``clk`` cycles with both clocks running.

Boundary timing
---------------

Port budgets count from the mean clock arrival at the macro's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``s_smp_*``
     - clk
     - 450
     - 450
   * - ``s_prb_*``
     - clk
     - 350
     - 350
   * - ``m_rpt_*``, ``irq``
     - clk
     - 400
     - 400
   * - ``s_axil_*``
     - axil_clk
     - 800
     - 800
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - clk
     - 400
     - 400

The macro assumes that every input is driven by a BUFx2_ASAP7_75t_R and
every output drives 4 fF. ``m_rpt_tready``, ``s_axil_bready`` and
``s_axil_rready`` reach the macro's valid registers through logic, so the
SoC must register them at its side or give them the budget above.

Physical
--------

* The outline is a 3:2 rectangle, longer east-west. The die and core sizes
  are in the README's table of results.
* A 25 x 25 um area at the north-east corner holds no cells and no M1 to M4
  routing, for the SoC's process and thermal monitor.
* Both input streams are on the west edge. The report stream, ``irq``,
  AXI4-Lite, the clocks, ``rst_n`` and the scan ports are on the south edge.
* Signals use M1 to M7. The supply grid uses M8 and M9, and the macro's
  supply pins are its M9 straps. The SoC must not route over the macro on
  M1 to M7.
* Static IR drop within the macro is budgeted against the macro's share of
  the requirement's 3% per rail. The drop in the SoC's grid down to the
  macro's M9 pins adds to it.

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains, from ``scan_in[i]``
to ``scan_out[i]``. ``scan_en`` reaches every scan enable and every clock
gate's test enable through buffers only. ``scan_en`` must be low in
functional operation.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty (slow, typical and fast), the
final netlist, the SPEF of each corner and the SDC of each mode under
``build/views/``, and ``make views-check`` reads each of them back.

* The LEF blocks M1 to M7 over the die except the north-east keep-out,
  which stays open on M1 to M4 for the monitor's wiring, and M5 to M7 over
  the whole die. The M8 supply straps are obstructions as drawn. M9 holds
  the supply pins only.
* Each timing model is written with one corner loaded, from the functional
  constraints without the driving cell (which would otherwise be counted
  into every arc) and with ``scan_en`` free, so the scan ports keep their
  arcs. The models already contain the constraints' derates and clock
  uncertainty: a top that derates the macro's instance counts them twice.
* ASAP7 has one extraction rule set, so the three SPEF files carry the same
  wires, and the memories have a typical view only at every corner.
* The netlist leaves out tap, fill and decap cells.
