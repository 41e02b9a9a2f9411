Sign-off of the routed layout
=============================

``make signoff`` was run from a clean checkout of commit d280188 with six
threads, and again from a clean checkout of 99e1ff3, which gave the same
figures and verdict. It rebuilt the layout from synthesis to GDS (byte-identical DEFs
to the earlier build at every stage), ran the project's own layout checks
(floorplan, keep-out, pins, macros, layers, scan and chains, the extracted
clock report, the Vt mix and the scan flush on the routed netlist) and
then the whole sign-off in 1,161 s. The command's summary::

  PASS  placement    4 of 4 items passed, 18 s
  PASS  grid         7 of 7 items passed, 28 s
  PASS  lvs          7 of 7 items passed, 123 s
  PASS  electrical   13 of 13 items passed, 172 s
  PASS  slack        36 of 36 items passed, 172 s
  PASS  clocks       16 of 16 items passed, 503 s
  PASS  sdc          21 of 21 items passed, 504 s
  PASS  routing      6 of 6 items passed, 610 s
  PASS  ir           2 of 2 items passed, 790 s
  PASS  coverage     7 of 7 items passed, 811 s
  PASS  drc          3 of 3 items passed, 883 s
  PASS  gatesim      24 of 24 items passed, 1078 s
  PASS  mutants      2 of 2 items passed, 1161 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Antenna is not applicable because the kit has no antenna rules. The DRC
deck ran on 41 of the die's 204 windows, and 25,793 markers lie in the 15
rules that stock blocks also break, which the command does not judge. The
memories are black boxes in LVS, taken as their LEF pins.

The figures of that run's report:

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +27.0
     - +17.4
   * - func
     - TT
     - +189.8
     - +11.4
   * - func
     - FF
     - +261.9
     - +7.7
   * - shift
     - SS
     - +3,599.9
     - +17.4
   * - shift
     - TT
     - +3,707.5
     - +11.4
   * - shift
     - FF
     - +3,773.0
     - +7.7
