Hohoe-RIM release 1.0
=====================

Release 1.0 is the first hand-off of Hohoe-RIM to chip integration: one
hard macro of the remote-interference delay estimator, at full size
(``LANES`` = 8), signed off for ASAP7 at 1.125 GHz. The release commit and
its sign-off are named in the README.

Contents
--------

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
--------------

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
---------------------------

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
----------------

* No DRC or LVS of the SoC with the macro in place, and no flat timing of
  an SoC with three instances.
* No timing with the memories' own views at the slow and fast corners.
* The scan flush runs without delays, and no ATPG was run.
* ``LANES`` = 4 was run once on a local copy of the RTL, outside the
  bench and CI.
* The DRC deck ran on the windows of the die that sign-off chose, not on
  every window.
