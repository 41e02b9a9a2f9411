Sign-off of the routed layout
=============================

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
