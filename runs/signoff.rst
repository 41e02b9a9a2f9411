Sign-off of the routed layout
=============================

Release 1.7
-----------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` was run from a clean
checkout of commit 4fa2400 (the release commit of 1.7) with an empty build
folder, and gave SIGNOFF PASS for all eight configurations in
2 h 27 min 1 s (8,821 s). It rebuilt the 1.1 layout from synthesis to GDS,
checked the lanes' plan, then ran ``scripts/signoff_lanes.sh`` with the
two sign-off lanes of the specification (Sign-off lanes), six threads
each, beside the layout lane. No other run shared the machine. The layout
lane built the seven other layouts in 23 minutes after the lanes started,
the revision's last, and the lanes took 145 minutes. The lanes' log
(``build/signoff_lanes``)::

  lanes: rim-signoff ended with 0 after 18 min
  SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  lanes: spare-signoff ended with 0 after 39 min
  SIGNOFF PASS rim_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: eco2-signoff ended with 0 after 44 min
  SIGNOFF PASS rim_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: portrait-signoff ended with 0 after 42 min
  SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: grade-signoff ended with 0 after 38 min
  SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: eco-signoff ended with 0 after 40 min
  SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: 1rw-signoff ended with 0 after 40 min
  SIGNOFF PASS rim_1rw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: lp-signoff ended with 0 after 21 min
  SIGNOFF PASS rim_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: 145 min

``make releases-check`` after the lanes::

  build/flow/results/asap7/rim/base/6_final.def: OK
  build/flow/results/asap7/rim/eco1/6_final.def: OK
  build/g1200/results/asap7/rim/g1200/6_final.def: OK
  build/portrait/results/asap7/rim/portrait/6_final.def: OK
  build/spare/results/asap7/rim/spare/6_final.def: OK
  build/spare/results/asap7/rim/eco2/6_final.def: OK
  build/1rw/results/asap7/rim/1rw/6_final.def: OK

Every sign-off took less than in release 1.6's run (``rim_spare`` 39 min
against 52, ``rim_1200`` 38 against 54), and the lanes ended within 2
minutes of each other. Every proof against the RTL read the RTL once and
passed its seven items, in 1,047 s (``rim``) to 2,622 s (``rim_eco2``);
the revision's took 1,251 s, with 592 of its 14,587 compare points on 64
random runs of 20,000 cycles, which found no difference. For the seven
released configurations every figure of ``report.json``, apart from the
checks' times, equals release 1.6's run.

The revision's final DEF is the same file as the development build's (MD5
dffe84d8...), and every figure of its report equals the development
sign-off's (run record of the low-power revision's layout) but one: the
mutant check now counts the half saturation runs of the extra bench, 28 of
30 caught (93.3%), 27 of them by the design's own bench alone, and 19 of
20 in control logic. ``--record`` added the revision's 15 rows to
``runs/signoff.csv`` and left the other configurations' rows unchanged.
Items of the revision's ``report.json`` (``build/signoff/rim_lp``)::

  goals power_mw: 26.666 (at most 30)
  goals window_cycles_at_8_lanes: 35087 (at most 35136)
  power total: 26.67 mW on the run test=workload, mode func, corner TT
  ir drop/VDD: 1.6457 % (at most 3), 11.5 mV at u_bins_u_bank_0__u_sram_u_macro_clock_buffer (89.964, 38.61)
  ir drop/VSS: 1.6346 % (at most 3), 11.4 mV at u_bins_u_bank_1__u_sram_u_macro_clock_buffer (89.964, 38.88)
  frozen pin_order: 0 changes
  clocks port_skew/func/SS/clk: 0.011823 ns (at most 0.044445), u_peak.times9[8]$_DFF_P_/CLK at 0.2056, mean 0.1938; 0 of 496 port registers over
  mutants all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 2 set aside)
  mutants control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Release 1.6
-----------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` was run from a clean
checkout of commit b9f88a9 (the release commit of 1.6) with an empty build
folder, and gave SIGNOFF PASS for all seven configurations in
2 h 56 min 30 s (10,590 s). It rebuilt the 1.1 layout from synthesis to
GDS, then ran ``scripts/signoff_lanes.sh`` with the two sign-off lanes of
commit 413f636, six threads each, beside the layout lane. No other run
shared the machine. The layout lane ended 33 minutes after the lanes
started, and the lanes took 173 minutes. The lanes' log
(``build/signoff_lanes``)::

  lanes: rim-signoff ended with 0 after 28 min
  SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  lanes: spare-signoff ended with 0 after 52 min
  SIGNOFF PASS rim_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: eco-signoff ended with 0 after 45 min
  SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: portrait-signoff ended with 0 after 46 min
  SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: grade-signoff ended with 0 after 54 min
  SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: eco2-signoff ended with 0 after 55 min
  SIGNOFF PASS rim_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: 1rw-signoff ended with 0 after 43 min
  SIGNOFF PASS rim_1rw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: 173 min

``make releases-check`` after the lanes::

  build/flow/results/asap7/rim/base/6_final.def: OK
  build/flow/results/asap7/rim/eco1/6_final.def: OK
  build/g1200/results/asap7/rim/g1200/6_final.def: OK
  build/portrait/results/asap7/rim/portrait/6_final.def: OK
  build/spare/results/asap7/rim/spare/6_final.def: OK
  build/spare/results/asap7/rim/eco2/6_final.def: OK

Each sign-off took less than the lanes' plan allows for it (specification,
Sign-off lanes): ``rim`` 28 min, ``rim_spare`` 52, ``rim_eco1`` 45,
``rim_portrait`` 46, ``rim_1200`` 54, ``rim_eco2`` 55 and ``rim_1rw`` 43
against the 60 assumed. Every proof against the RTL read the RTL once and
passed its seven items, in 1,560 s (``rim``) to 3,263 s (``rim_eco2``);
the derivative's took 2,531 s. The points that a proof leaves to random
simulation differ from run to run: in this run 586 of the derivative's
15,786 compare points (4,332 of its 4,918 registers proved), 1,199 of
``rim``'s 14,505 and 586 to 610 of the other layouts', against 1,193 to
1,207 for ``rim_spare``, ``rim_portrait`` and ``rim_1rw`` in the first run
below, which shared the machine with more runs. 64 random runs of 20,000
cycles found no difference from the RTL in any of them.

With ``--record`` the record check wrote every configuration's rows into
``runs/signoff.csv``; the file came out equal to the committed one, with
the 15 rows of ``rim_1rw`` that the first run had added. Every figure in
each configuration's ``report.json``, apart from the checks' times, equals
the first run's below, and the derivative's final DEF is the same file
(MD5 ae6e0e28...). The figures and excerpts that follow are therefore
this run's too.

The first release run of 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` was first run from a clean
checkout of commit c8099f0 with an empty build folder, in
2 h 42 min 30 s. It rebuilt the 1.1 layout from synthesis to GDS, then ran
``scripts/signoff_lanes.sh`` as that commit set it: a layout lane built the
grade, the spare base, the metal-only ECO, the 1.2 ECO, the portrait
derivative and the derivative with single-port memories one after
another, and three sign-off lanes of four threads each took the layouts as
they came, each configuration after the project's own layout checks. A
first start of the run, from commit a11e09d, was stopped by hand in its
first minutes, when the derivative's design description was found to name
1.x's flow settings and constraints; the fix is commit c8099f0, and the
run was started again from an empty build folder.

The layout lane ended 38 minutes after the lanes started. The lanes' log
(``build/signoff_lanes``)::

  lanes: rim-signoff ended with 0 after 41 min
  SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  lanes: eco-signoff ended with 0 after 56 min
  SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: portrait-signoff ended with 0 after 60 min
  SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: grade-signoff ended with 2 after 48 min
  SIGNOFF FAIL rim_1200 (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record
  lanes: eco2-signoff ended with 0 after 70 min
  SIGNOFF PASS rim_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: spare-signoff ended with 0 after 73 min
  SIGNOFF PASS rim_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: 1rw-signoff ended with 0 after 63 min
  SIGNOFF PASS rim_1rw: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: 158 min

Six configurations passed and the grade failed its proof against the
RTL::

  FAIL  rtl          4 of 6 items passed, 2824 s
          fail registers: 118 of 3190 registers' next states differ from the RTL: u_corr.tree_energy_q[0], ...
          error macros: 40 of 671 macro inputs are undecided, with differences elsewhere: u_bins.u_bank[4].u_sram.u_macro/addr_in[0], ...
          note: 1368 registers of the RTL have no partner: u_rsum.square_digit_q[0][46], ...

The grade's RTL, netlist and final DEF are those of its release, which
passed this check in the release 1.5 run. Its proof read the RTL a second
way (``rtl/read_slang-optimised``, absent from the release 1.5 run) and
then paired the registers with the reading that cannot pair the registers
of two-dimensional arrays, the failure that ``patience = 6`` was set
against in release 1.2 (run record, Functional ECO of release 1.2). It ran while the
layout lane, three sign-offs and, for ten minutes, the derivative's views
(``make 1rw-views``, four threads, in another work tree) shared the
fifteen cores. Every sign-off took longer than in release 1.5 (``rim`` 41
min against 29, ``rim_spare`` 73 against 51, ``rim_eco2`` 70 against 60),
so the third lane gained little. ``make grade-signoff`` was run again in
the same build folder, with ``SIGNOFF_ARGS=--record``, once the metal-only
ECO's sign-off had ended, beside two sign-offs, and passed in 60 min::

  SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its proof read the RTL once and passed its seven items in 3,558 s, with
605 of 14,511 compare points resting on 64 random runs of 20,000 cycles,
as in release 1.5.

The lanes are two again from commit 413f636, and the run with two lanes
above, at commit b9f88a9, is the release run of 1.6.

Because the lanes' script ended with 1, make stopped before the releases
check. ``make releases-check`` in the same build folder afterwards::

  build/flow/results/asap7/rim/base/6_final.def: OK
  build/flow/results/asap7/rim/eco1/6_final.def: OK
  build/g1200/results/asap7/rim/g1200/6_final.def: OK
  build/portrait/results/asap7/rim/portrait/6_final.def: OK
  build/spare/results/asap7/rim/spare/6_final.def: OK
  build/spare/results/asap7/rim/eco2/6_final.def: OK

With ``--record`` the record check writes each configuration's figures
into ``runs/signoff.csv`` instead of comparing them, so it stands as not
applicable. The rows of the six released configurations came out
unchanged, and 15 rows of ``rim_1rw`` were added.

The derivative's final DEF (MD5 ae6e0e28...) is the same file as the
development build's, on which its run record was written. Its frozen
check against the 1.1 final layout without memories, and its goals, in
its ``report.json``::

  pass  frozen/ports: 0 changes
  pass  frozen/pins: 0 changes
  pass  frozen/pin_order: 0 changes
  pass  frozen/outline: 0 changes
  pass  goals/window_cycles_at_8_lanes: 35087 (at most 35136)
  pass  goals/die_area_um2: 18613 (at most 18613)
  pass  ir/drop/VDD: 2.8973 % (at most 3), 20.3 mV at u_ramp.u_bank[0].u_sram.u_macro (10.52, 98.592)
  pass  ir/drop/VSS: 1.9283 % (at most 3), 13.5 mV at u_bins.u_bank[7].u_sram.u_macro (156.374, 73.344)
  pass  power/total: 76.46 mW on the run test=workload, mode func, corner TT
  pass  rtl/registers: 3714 of 4918 registers' next states proved equal to the RTL
  pass  rtl/random: 0 differences from the RTL in 64 random runs of 20000 cycles

The derivative against 1.2, both from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``rim_eco1``)
     - Derivative (``rim_1rw``)
   * - setup, func at SS / FF
     - +18.2 / +245.7 ps
     - +15.6 / +245.3 ps
   * - hold, func at FF / SS
     - +8.8 / +24.9 ps
     - +9.8 / +24.8 ps
   * - shift setup at SS
     - +3,553.0 ps
     - +3,560.8 ps
   * - ``clk`` skew, port skew, latency at SS
     - 21.5, 11.2, 195.1 ps
     - 19.8, 11.1, 211.0 ps
   * - clock slew
     - 27.1 ps
     - 28.0 ps
   * - IR drop, VDD / VSS
     - 2.62 / 2.38%
     - 2.90 / 1.93%
   * - power at TT (memories)
     - 52.60 mW (45.29)
     - 76.46 mW (68.32)
   * - leakage in the workload
     - 1.101 mW
     - 1.747 mW
   * - cells synthesized / placed, registers
     - 26,810 / 31,168, 4,558
     - 28,213 / 33,399, 4,874
   * - standard-cell area, utilization
     - 4,619.8 um2, 56.8%
     - 4,948.9 um2, 55.7%
   * - wire, vias
     - 181,514 um, 285,729
     - 209,427 um, 310,366
   * - DRC markers in rules that stock blocks break
     - 25,816
     - 95,932
   * - window at 8 lanes
     - 35,087 cycles
     - 35,087 cycles
   * - coverage, mutants
     - 100%, 100%; 29 of 30, 20 of 20
     - 100%, 100%; 29 of 30, 20 of 20

The derivative's power is 1.5 mW and its VDD drop 0.07 points above the
development sign-off's (74.92 mW, 2.83%), whose workload ran on a stand-in
of the memory model; this run's bench, gate-level runs and workload used
the project's model (run record, The derivative with single-port
memories). VDD keeps 0.10 points to its 3% limit.


Release 1.5
-----------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` was run from a clean
checkout of commit 401877a (release 1.5) with an empty build folder, in
2 h 57 min 38 s. It rebuilt the 1.1 layout from synthesis to GDS, then ran
``scripts/signoff_lanes.sh``: a layout lane built the spare base, the 1.2
ECO, the metal-only ECO, the 1.2 GHz grade and the portrait derivative one
after another, and two sign-off lanes of six threads each took the
layouts as they came, each configuration after the project's own layout
checks (floorplan and scan, and for the spare base and its ECO the spare
check; the extracted clock report; the Vt mix; the scan flush; the
four-state reset check where the configuration has one; for the ECO the
layers report). A first start of the run, from commit a1857d9, stopped in
the layout lane at the spare base: a rule of the ECO's make file had taken
the place of the flow's final stage in the base's work tree. The fix is
commit 401877a, and the run was started again from an empty build folder.

The layout lane ended 33 minutes after the start. The lanes' log
(``build/signoff_lanes``)::

  lanes: rim-signoff ended with 0 after 29 min
  SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  lanes: eco-signoff ended with 0 after 53 min
  SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: grade-signoff ended with 0 after 61 min
  SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: spare-signoff ended with 0 after 51 min
  SIGNOFF PASS rim_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: eco2-signoff ended with 0 after 60 min
  SIGNOFF PASS rim_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lanes: portrait-signoff ended with 0 after 57 min
  SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The six summary lines::

  SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes each configuration's figures
into ``runs/signoff.csv`` instead of comparing them, so it stands as not
applicable in all six. The rows of ``rim``, ``rim_eco1``, ``rim_1200`` and ``rim_portrait``
came out unchanged, and 15 rows each of ``rim_spare`` and ``rim_eco2``
were added.

After the six layouts, the comparison of the released DEFs (``make
releases-check``)::

  build/flow/results/asap7/rim/base/6_final.def: OK
  build/flow/results/asap7/rim/eco1/6_final.def: OK
  build/g1200/results/asap7/rim/g1200/6_final.def: OK
  build/portrait/results/asap7/rim/portrait/6_final.def: OK

The spare base's and the ECO's final DEFs (MD5 7942e614... and
c7311017...) are the same files as the development builds', on which the
run records were written. A rebuild of the ECO's layout after the later
commit to ``flow/spare_eco.tcl`` (an error message for a spare that the
database lacks) gave the same DEF.

The metal-only ECO against its start, the items of the frozen check and
the goals in its ``report.json``::

  pass  frozen/base_layers: 0 changes
  pass  frozen/clock_tree: 0 changes
  pass  frozen/ports: 0 changes
  pass  frozen/pins: 0 changes
  pass  frozen/pin_order: 0 changes
  pass  frozen/outline: 0 changes
  pass  frozen/layer/M8: 0 changes
  pass  frozen/layer/M9: 0 changes
  pass  frozen/layer/V7: 0 changes
  pass  frozen/layer/V8: 0 changes
  pass  goals/window_cycles_at_8_lanes: 35087 (at most 35136)
  pass  goals/die_area_um2: 18613 (at most 18613)
  pass  goals/cells_added: 0 (at most 0)
  pass  goals/cells_removed: 0 (at most 0)
  pass  goals/cells_moved: 0 (at most 0)
  pass  goals/cells_resized: 0 (at most 0)
  pass  goals/nets_rerouted: 29 (at most 37)

The two new layouts against 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``rim_eco1``)
     - Spare base (``rim_spare``)
     - Metal-only ECO (``rim_eco2``)
   * - Setup, func, SS / FF
     - +18.2 / +245.7 ps
     - +15.4 / +239.9 ps
     - +15.4 / +240.1 ps
   * - Hold, func and shift, FF / SS
     - +8.8 / +24.9 ps
     - +8.9 / +24.0 ps
     - +8.9 / +24.0 ps
   * - Setup, shift, SS / FF
     - +3,553.0 / +3,756.8 ps
     - +3,542.2 / +3,751.0 ps
     - +3,542.6 / +3,751.2 ps
   * - ``clk`` skew at SS, port skew
     - 21.5 ps, 11.2 ps
     - 15.6 ps, 8.1 ps
     - 15.6 ps, 8.1 ps
   * - Static IR drop, VDD / VSS
     - 2.62 / 2.38%
     - 2.53 / 2.39%
     - 2.53 / 2.39%
   * - Vt mix, RVT / LVT / SLVT
     - 30.9 / 57.0 / 12.2%
     - 31.0 / 57.9 / 11.1%, spares counted
     - as the base
   * - TT leakage, standard cells, no activity
     - 55.2 uW after the recovery
     - 89.3 uW before, 54.3 uW after
     - as the base
   * - TT leakage in the sign-off's workload (standard cells)
     - 1.101 mW (69.9 uW)
     - 1.099 mW (67.9 uW)
     - 1.099 mW (67.9 uW)
   * - Power at TT
     - 52.60 mW
     - 52.74 mW
     - 52.74 mW
   * - Cells synthesized, placed with taps
     - 26,810, 31,168
     - 26,810, 31,966 (476 spares)
     - 27,083 (patched RTL), 31,966
   * - Registers, flops in the chains
     - 4,558, 4,558
     - 4,558, 4,626 (68 spare flops)
     - 4,559, 4,626
   * - Standard-cell area, utilization
     - 4,619.8 um2, 56.8%
     - 4,706.8 um2, 57.3%
     - 4,706.8 um2, 57.3%
   * - Wire length, vias
     - 181,514 um, 285,729
     - 182,692 um, 289,520
     - 182,905 um, 289,652
   * - Cells added, removed, moved, resized against the start
     - 107, 14, 0, 2 (against 1.1)
     - (new layout)
     - 0, 0, 0, 0 (against the spare base)
   * - Nets rerouted, layers changed
     - 229
     - (new layout)
     - 29; M1 to M7 and V1 to V6 (M1 and V1 at pin access only); M8, M9, V7, V8 unchanged
   * - Spares used, distance from their logic
     - none
     - 476 free
     - 13 in groups g07, g15, g16 and g22, at most 17.5 um, 104.7 um in all

From copies of the run's final layouts (byte-identical files), ``make
views views-check``, ``grade-views``, ``portrait-views`` and
``eco2-views`` passed. The SDCs' worst slacks lay within 0.001 (1.2),
0.005 (grade), 0.029 (derivative) and 0.001 ps (ECO) of sign-off's, and
the ECO's LEF has 1.2's outline (166.914 x 111.510 um) and its 332 west
and 282 south pins in the same order.

Release 1.4
-----------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` was run from a clean
checkout of commit c71bbc0 (release 1.4) with an empty build folder, in
2 h 59 min 45 s, with a development sign-off and CI running beside it for
its first 25 minutes. It rebuilt the 1.1 layout from synthesis to GDS and
signed it off. Beside that sign-off it ran the release 1.2 ECO on the 1.1
layout and built the 1.2 GHz grade and the portrait derivative from
synthesis in their own work trees, and then signed off those three one at
a time, each after the project's own layout checks (floorplan, keep-out,
pins, memories, layers, scan and 16 chains, against the derivative's own
targets for the derivative; the extracted clock report; the Vt mix; the
scan flush through the chains against their record; and for 1.2, the grade
and the derivative the four-state reset check). The four summary lines::

  SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes each configuration's figures
into ``runs/signoff.csv`` instead of comparing them, so it stands as not
applicable in all four. The rows of ``rim``, ``rim_eco1`` and ``rim_1200``
came out unchanged, and 15 rows of ``rim_portrait`` were added.

After the four layouts, the comparison of the released DEFs (``make
releases-check``)::

  build/flow/results/asap7/rim/base/6_final.def: OK
  build/flow/results/asap7/rim/eco1/6_final.def: OK
  build/g1200/results/asap7/rim/g1200/6_final.def: OK

The derivative's final DEF (MD5 16ab412f...) is the same file as the
development build's. The derivative's summary, notes left out::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 23 s
  PASS  grid         7 of 7 items passed, 30 s
  PASS  size         2 of 2 items passed, 58 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  frozen       2 of 2 items passed, 83 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  parasitics   3 of 3 items passed, 124 s
  PASS  electrical   13 of 13 items passed, 125 s
  PASS  slack        36 of 36 items passed, 128 s
  PASS  corners      11 of 11 items passed, 132 s
  PASS  crossings    2 of 2 items passed, 162 s
  PASS  lvs          7 of 7 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 214 s
  PASS  exceptions   3 of 3 items passed, 470 s
  PASS  clocks       16 of 16 items passed, 470 s
  PASS  constrained  19 of 19 items passed, 470 s
  PASS  sdc          21 of 21 items passed, 471 s
  PASS  routing      6 of 6 items passed, 499 s
  PASS  macros       11 of 11 items passed, 562 s
  PASS  bench        16 of 16 items passed, 592 s
  PASS  power        4 of 4 items passed, 787 s
  PASS  coverage     7 of 7 items passed, 797 s
  PASS  ir           2 of 2 items passed, 946 s
  PASS  drc          3 of 3 items passed, 1207 s
  PASS  gatesim      24 of 24 items passed, 1437 s
  PASS  mutants      2 of 2 items passed, 1581 s
  PASS  rtl          7 of 7 items passed, 3047 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rim_portrait: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The derivative's figures from this run equal those of its development
sign-off (run record, The portrait derivative): setup +16.2 ps at SS, hold
+9.6 ps at FF, shift setup +3,565.6 ps, ``clk`` skew 15.4 ps with the port
registers within 6.5 ps, IR drop 2.92% on VDD, 52.77 mW at TT, leakage
1.104 mW, 31,879 placed cells, 4,698.8 um2 of standard cells and
191,991 um of wire. The extracted clock report of the project gave 15.2 ps
of skew at SS and 11.6 ps at FF, with the port registers within 6.4 ps.

On the same build, ``make views views-check`` (1.2), ``make grade-views``
and ``make portrait-views`` passed. Their SDC slacks lay within 0.000,
0.005 and 0.029 ps of sign-off's. The derivative's LEF abstract is
111.51 x 166.86 um with the 1.2 LEF's pins in the same order on the west
(332) and south (282) edges.

Release 1.3
-----------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` was run from a clean
checkout of commit 6aebbfb (release 1.3) with an empty build folder, in
2 h 11 min 34 s, with CI running beside it for its first 12 minutes. It
rebuilt the 1.1 layout from synthesis to GDS and signed it off, ran the
release 1.2 ECO on it and signed that off, then built the 1.2 GHz grade
from synthesis in its own work tree (``build/g1200``) and signed it off,
each after the project's own layout checks (floorplan, keep-out, pins,
memories, layers, scan and 16 chains, the extracted clock report, the Vt
mix, the scan flush through the chains against their record, and for 1.2
and the grade the four-state reset check). The three summary lines::

  SIGNOFF PASS rim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes each configuration's figures
into ``runs/signoff.csv`` instead of comparing them, so it stands as not
applicable in all three. The file came out unchanged: every figure of the
three runs equals the row that was there, the ``rim_eco1`` rows included,
which the development sign-off at fe0af52 had written.

After the grade, the comparison of the released DEFs (``make
releases-check``)::

  build/flow/results/asap7/rim/base/6_final.def: OK
  build/flow/results/asap7/rim/eco1/6_final.def: OK

The final DEFs are, by MD5, 55b432ac... (1.1, as its release), 65f82fe7...
(1.2, as its release) and 69c68cf8... for the grade, the same file as the
development build's (run record, The 1.2 GHz grade). The grade's summary,
notes left out::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 24 s
  PASS  grid         7 of 7 items passed, 32 s
  PASS  size         2 of 2 items passed, 57 s
  PASS  structure    7 of 7 items passed, 63 s
  PASS  frozen       4 of 4 items passed, 83 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  equiv        6 of 6 items passed, 98 s
  PASS  parasitics   3 of 3 items passed, 118 s
  PASS  electrical   13 of 13 items passed, 121 s
  PASS  slack        36 of 36 items passed, 124 s
  PASS  corners      11 of 11 items passed, 131 s
  PASS  crossings    2 of 2 items passed, 135 s
  PASS  lvs          7 of 7 items passed, 168 s
  PASS  routing      6 of 6 items passed, 315 s
  PASS  macros       11 of 11 items passed, 379 s
  PASS  power        4 of 4 items passed, 529 s
  PASS  coverage     7 of 7 items passed, 565 s
  PASS  bench        16 of 16 items passed, 573 s
  PASS  exceptions   3 of 3 items passed, 609 s
  PASS  clocks       16 of 16 items passed, 609 s
  PASS  constrained  19 of 19 items passed, 610 s
  PASS  sdc          21 of 21 items passed, 610 s
  PASS  ir           2 of 2 items passed, 666 s
  PASS  drc          3 of 3 items passed, 1146 s
  PASS  gatesim      24 of 24 items passed, 1350 s
  PASS  mutants      2 of 2 items passed, 1496 s
  PASS  rtl          7 of 7 items passed, 2958 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of the three layouts from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rim`` (1.1)
     - ``rim_eco1`` (1.2)
     - ``rim_1200`` (grade)
   * - Period of ``clk``
     - 888.9 ps
     - 888.9 ps
     - 833.3 ps
   * - Setup, func, SS
     - +18.162 ps
     - +18.160 ps
     - +9.312 ps
   * - Hold, func and shift, FF
     - +8.866 ps
     - +8.799 ps
     - +9.510 ps
   * - Setup, shift, SS
     - +3,552.982 ps
     - +3,553.035 ps
     - +3,576.011 ps
   * - Skew of ``clk``; port registers from the mean
     - 21.6 ps; 11.2 ps
     - 21.5 ps; 11.2 ps
     - 48.3 ps; 13.7 ps
   * - Power at TT; leakage at TT
     - 52.594 mW; 1.1010 mW
     - 52.598 mW; 1.1011 mW
     - 56.192 mW; 1.1155 mW
   * - Static IR drop, worst rail
     - 2.62%
     - 2.62%
     - 2.80%
   * - Synthesized cells (sign-off's count), placed cells
     - 26,873; 31,075
     - 26,810; 31,168
     - 27,448; 32,614
   * - Standard-cell area; utilization
     - 4,612.7 um2; 56.7%
     - 4,619.8 um2; 56.8%
     - 4,780.7 um2; 57.7%
   * - Proof against the RTL: time; compare points on random runs
     - 1,071 s; 607 of 14,505
     - 2,803 s; 610 of 14,511
     - 2,958 s; 605 of 14,511

The grade's frozen check found its ports, pins, pin order and outline
equal to the 1.1 final DEF's, and its goals held (die 18,612.6 um2, at
most 18,613; 35,087 cycles for the window, at most 35,136).

On the same build ``make views views-check`` passed in 5 min 12 s with the
views written from the 1.2 ECO layout, and ``make grade-views`` in
5 min 29 s with the grade's, its constraints and its sign-off
configuration. The hand-off SDC in OpenSTA read the sign-off's slacks::

  grade  mode   corner check    views (ps)     sign-off  gap (ps)
  1.2    func   slow  setup        18.160       18.160     0.000
  1.2    func   fast  hold          8.799        8.799     0.000
  1.2    shift  slow  setup      3553.061     3553.035     0.026
  1.2    shift  fast  hold          8.799        8.799     0.000
  1.3    func   slow  setup         9.293        9.312    -0.019
  1.3    func   fast  hold          9.510        9.510    -0.000
  1.3    shift  slow  setup      3575.993     3576.011    -0.018
  1.3    shift  fast  hold          9.510        9.510    -0.000

The two LEF abstracts have the same size (166.914 x 111.51 um) and the
same 616 pins, signal and supply, shape for shape.

Leakage at TT on the same build, standard cells and memories, with no
activity (``make grade-leakage``, ``make eco-leakage``): the grade
1.1308 mW before its Vt recovery and 1.0973 mW after it (standard cells
99.6 and 66.1 uW), 1.2 1.0864 mW (55.2 uW). The sign-off's workload run
gives 1.1155 mW for the grade (84.3 uW in the standard cells) and
1.1011 mW for 1.2 (69.9 uW).

CI (``.ci/run`` on a clean clone with an empty HOME) passed on 6aebbfb,
beside the release run: 13 passed, 0 failed in 12 min 25 s, with the
grade's step (lock and design checks, synthesis and placement, floorplan
and scan check, early sign-off and proof of the placed netlist) in 185 s
beside the rest. In that clone the lock check stood as not applicable,
since the clone has no copy of the lock beside it.

Release 1.2
-----------

``make signoff`` was run from a clean checkout of commit bb29e64 (release
1.2) with six threads, in 69 min 59 s, on an otherwise idle machine. It
rebuilt the 1.1 layout from synthesis to GDS, whose final DEF is the 1.1
release build's, byte for byte (MD5 55b432ac...), ran the project's own
layout checks on it and its whole sign-off; then it applied the patches,
synthesized the patched RTL, ran the ECO stage on the 1.1 database with
that sign-off's parasitics, ran the project's checks on the ECO layout
(floorplan, keep-out, pins, macros, layers, scan and 16 chains of 284 and
285 flops, the extracted clock report, the Vt mix, the scan flush against
``scan_chains_eco1.tsv`` and the four-state reset check) and the ECO's
whole sign-off. The ECO layout's final DEF is the one of the development
build at fe0af52, byte for byte (MD5 65f82fe7...). The summaries, notes
left out::

  SIGNOFF PASS rim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed, 40 s
  PASS  placement    4 of 4 items passed, 44 s
  PASS  size         2 of 2 items passed, 54 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  frozen       7 of 7 items passed, 89 s
  PASS  equiv        6 of 6 items passed, 110 s
  PASS  lvs          7 of 7 items passed, 150 s
  PASS  routing      6 of 6 items passed, 152 s
  PASS  macros       11 of 11 items passed, 172 s
  PASS  parasitics   3 of 3 items passed, 173 s
  PASS  electrical   13 of 13 items passed, 173 s
  PASS  slack        36 of 36 items passed, 174 s
  PASS  corners      11 of 11 items passed, 174 s
  PASS  crossings    2 of 2 items passed, 368 s
  PASS  bench        16 of 16 items passed, 402 s
  PASS  power        4 of 4 items passed, 456 s
  PASS  exceptions   3 of 3 items passed, 505 s
  PASS  clocks       16 of 16 items passed, 506 s
  PASS  constrained  19 of 19 items passed, 506 s
  PASS  sdc          21 of 21 items passed, 506 s
  PASS  coverage     7 of 7 items passed, 566 s
  PASS  ir           2 of 2 items passed, 780 s
  PASS  drc          3 of 3 items passed, 895 s
  PASS  gatesim      24 of 24 items passed, 1205 s
  PASS  mutants      2 of 2 items passed, 1351 s
  PASS  rtl          7 of 7 items passed, 2479 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rim_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's frozen check found 0 changes to ports, pins, pin order,
outline, placement and clock tree beyond its 14 listed removals and 2
listed flops, and its figures met the goals: 107 cells added (at most
120), 14 removed (at most 102), 2 resized, 0 moved (at most 0), 229 nets
rerouted (at most 267). The proof against the patched RTL passed in
2,479 s (at six times the tools' time): all 174 outputs, 3,966 of 4,566
register next states and 661 of 671 memory inputs proved, and the 610
compare points left rest on 64 random runs of 20,000 cycles with no
difference. The 1.1 layout's took 1,241 s.

The record check compared each run with ``runs/signoff.csv``: the rows of
``rim`` were written by run hold-5 with ``--record``, those of
``rim_eco1`` by the development sign-off at fe0af52 with ``--record``, on
the same layout as this run. That development sign-off failed ``rtl``
(at twice the tools' time; Functional ECO of release 1.2, What did not
work at first) and passed the other 28 checks.

On the same build ``make views views-check`` passed in 4 min 10 s, with
the views written from the ECO layout, and the hand-off SDC in OpenSTA
read the sign-off's slacks::

  mode   corner check    views (ps)     sign-off  gap (ps)
  func   slow  setup        18.160       18.160     0.000
  func   fast  hold          8.799        8.799     0.000
  shift  slow  setup      3553.061     3553.035     0.026
  shift  fast  hold          8.799        8.799     0.000
  sdc check: PASS

Leakage at TT on the same build: the sign-off's power run gives the
standard cells 69.93 uW (1.1: 69.81 uW) and 1.1011 mW with the memories
(1.1010 mW); ``make leakage`` and ``make eco-leakage``, which read the
layout with no activity, give 55.11 uW and 55.20 uW.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on bb29e64
after that run: 12 passed, 0 failed in 10 min 5 s, with the ECO
configuration's lock, design, bench, coverage and mutant checks beside the
base's (earlier on ddc1979: 12 passed in 8 min 35 s).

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
