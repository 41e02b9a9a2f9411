Sign-off of the routed layout
=============================

Release 1.1
-----------

``make signoff`` was run from a clean checkout of commit 119262c (release
1.1) with six threads, in 26 min 21 s, with CI running beside it. It
rebuilt the layout from synthesis to GDS, ran the project's own layout checks (floorplan, keep-out, pins,
macros, layers, scan and chains, the extracted clock report, the Vt mix
and the scan flush on the routed netlist, which traced the 16 reordered
chains against their record) and then the whole sign-off. Its final DEF
is the same file, byte for byte, as that of run hold-5 on the development
build (runs/hold_repair.rst), so its figures are those of hold-5. The
command's summary::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 20 s
  PASS  grid         7 of 7 items passed, 29 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 47 s
  PASS  lvs          7 of 7 items passed, 101 s
  PASS  equiv        6 of 6 items passed, 150 s
  PASS  crossings    2 of 2 items passed, 161 s
  PASS  parasitics   3 of 3 items passed, 221 s
  PASS  electrical   13 of 13 items passed, 222 s
  PASS  slack        36 of 36 items passed, 222 s
  PASS  corners      11 of 11 items passed, 222 s
  PASS  routing      6 of 6 items passed, 236 s
  PASS  macros       11 of 11 items passed, 470 s
  PASS  exceptions   3 of 3 items passed, 616 s
  PASS  constrained  19 of 19 items passed, 617 s
  PASS  clocks       16 of 16 items passed, 617 s
  PASS  sdc          21 of 21 items passed, 617 s
  PASS  power        4 of 4 items passed, 745 s
  PASS  coverage     7 of 7 items passed, 750 s
  PASS  bench        16 of 16 items passed, 762 s
  PASS  ir           2 of 2 items passed, 872 s
  PASS  rtl          7 of 7 items passed, 889 s
  PASS  drc          3 of 3 items passed, 1010 s
  PASS  gatesim      24 of 24 items passed, 1285 s
  PASS  mutants      2 of 2 items passed, 1374 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv``, which run
hold-5 wrote with ``--record``. On the same build ``make views
views-check`` passed in 4 min 53 s (GDS, LEF, Liberty at three corners,
netlist, SPEF at three corners and SDC), and the hand-off SDC in OpenSTA
read the sign-off's slacks::

  mode   corner check    views (ps)     sign-off  gap (ps)
  func   slow  setup        18.162       18.162     0.000
  func   fast  hold          8.866        8.866     0.000
  shift  slow  setup      3553.261     3552.982     0.279
  shift  fast  hold          8.866        8.866     0.000
  sdc check: PASS

CI (``.ci/run`` on a clean clone with an empty HOME) passed on 119262c
beside that run: 11 passed, 0 failed in 11 min 1 s, and again on 64b57a9
in 12 min 29 s.

Release 1.0 stays buildable. ``make signoff`` from a clean checkout of
cacfeb3, run after the 1.1 release with the same tools, ended in 30 min 14 s
(with CI beside it) with a final DEF equal, byte for byte, to that of the
1.0 release run::

  SIGNOFF PASS rim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Slack by mode and corner (ps), release 1.1
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +18.2
     - +24.7
   * - func
     - TT
     - +170.3
     - +14.4
   * - func
     - FF
     - +246.0
     - +8.9
   * - shift
     - SS
     - +3,553.0
     - +24.7
   * - shift
     - TT
     - +3,681.4
     - +14.4
   * - shift
     - FF
     - +3,757.1
     - +8.9

Release 1.0
-----------

``make signoff`` was run from a clean checkout of commit cacfeb3 (release
1.0) with six threads, in 20 min 21 s. It rebuilt the layout from
synthesis to GDS, ran the project's own layout checks (floorplan, keep-out,
pins, macros, layers, scan and chains, the extracted clock report, the Vt
mix and the scan flush on the routed netlist) and then the whole sign-off,
whose figures equal those of the earlier clean runs of d280188, 99e1ff3
and 4d60bc8. The layout repeats exactly at a fixed thread count, and the
bench's new runs changed none of the sign-off's figures. The command's
summary::

  PASS  placement    4 of 4 items passed, 16 s
  PASS  grid         7 of 7 items passed, 22 s
  PASS  lvs          7 of 7 items passed, 85 s
  PASS  electrical   13 of 13 items passed, 138 s
  PASS  slack        36 of 36 items passed, 139 s
  PASS  clocks       16 of 16 items passed, 397 s
  PASS  coverage     7 of 7 items passed, 462 s
  PASS  bench        16 of 16 items passed, 600 s
  PASS  drc          3 of 3 items passed, 656 s
  PASS  ir           2 of 2 items passed, 698 s
  PASS  gatesim      24 of 24 items passed, 1041 s
  PASS  mutants      2 of 2 items passed, 1102 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same build, ``signoff run signoff/rim.toml -j 6 --release --out
build/signoff/release``, which applies the release bars, ended in 20 min
55 s with the same figures and verdict (its report marks the run as a
release)::

  SIGNOFF PASS rim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` from a clean checkout of 8f4290c, whose changes since
cacfeb3 are documents and run records only, ended the same way in 23 min
(with CI running beside it)::

  SIGNOFF PASS rim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are the locked die area (18,613 um2 at most, 18,612.6 measured)
and the throughput (35,087 cycles, 35,136 at most).

On the same build, ``make views views-check`` passed (4 min 14 s) and
``make views-check-faults`` caught all 10 planted faults (views run
record)::

  func   slow  setup        27.038       27.038     0.000
  func   fast  hold          7.660        7.660     0.000
  shift  slow  setup      3599.931     3599.871     0.060
  shift  fast  hold          7.660        7.660     0.000
  sdc check: PASS
  faults: all 10 caught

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
