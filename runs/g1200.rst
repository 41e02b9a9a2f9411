The 1.2 GHz grade
=================

Release 1.3 adds a faster grade of the macro: release 1.2's function (the
frozen RTL with ``eco/rtl.patch``) synthesized and laid out anew at
833.3 ps, in the 1.125 GHz footprint (specification, Floorplan; release
notes, Release 1.3). This record covers each run of the grade that decided
something, from the first placement to the routed and recovered layout.
Every run used six or eight threads; the grade's layouts came out byte for
byte the same with either, so the figures below are those that ``make
grade-final THREADS=6`` rebuilds from the commit that names them. Timing
before routing is the flow's own estimate (placement or global-route
parasitics) and is marked so; routed figures come from the sign-off
command's ``slack`` check on the extracted layout.

How the grade is built
----------------------

``tools/grade.mk`` runs the flow of ``tools/flow.mk`` in a work tree of
its own, ``build/g1200``, as flow variant ``g1200``, with the grade's
constraints (``constraints/rim_1200_func.sdc``: 833.3 and 1,666.6 ps, the
1.125 GHz port budgets in ps), configuration (``flow/g1200.mk``) and design
description (``designs/rim_1200.json``). Its synthesis, floorplan plan,
chain records and stamps are under ``build/g1200``; it reads the patched
sources under ``build/eco/src`` and the 1.125 GHz floorplan plan, and
writes nothing where the 1.1 and 1.2 layouts are read.

``flow/floorplan_grade.py`` takes the die, core, keep-out, pin sites and M9
straps with their bump feed points from the 1.125 GHz floorplan's plan and
places only the memories, by the 1.125 GHz rules (which put them where 1.1
has them). It stops if the grade's netlist has other ports than the
footprint's pins, or if a memory would stand in front of a pin site; ``make
grade-floorplan-fault`` shows both stops, on a footprint without the
``irq`` pin and on one with ``s_prb_tdata[0]`` moved in front of the ramp
memories. The sign-off configuration holds ports, pins, pin order and
outline to the 1.1 final layout (``[frozen]``).

Run 1: synthesis and placement at 833.3 ps
------------------------------------------

Commit 7baf0c5. The same synthesis script as 1.1 and 1.2, with the grade's
constraints (scan flops, clock gates, OCV derates and uncertainty in):

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (833.3 ps)
     - 1.2 (888.9 ps)
   * - Cells
     - 27,456
     - 26,818
   * - Registers
     - 4,558
     - 4,558
   * - Cell area (um2)
     - 9,048.7
     - 8,962.2
   * - Standard cells, scan netlist (um2)
     - 4,290.0
     - 4,203.5
   * - Share of the core with the memories
     - 54.4%
     - 53.9%

By unit: u_corr 9,624 cells, u_peak 8,140, u_rsum 4,361, u_ramp 1,861,
u_bins 1,174, u_seq 1,043, u_axil 947, u_ctrl 254, u_reset 5, top 47.

After placement and repair, at SS with ideal clocks and placement
parasitics, setup was +30.7 ps (no endpoint negative) and hold at FF
+1.3 ps. No stage started short. The tightest stages, against the 1.0
placement at 888.9 ps (First placement, Timing):

.. list-table::
   :header-rows: 1

   * - Unit
     - Stage
     - Grade, worst slack (ps)
     - Endpoints under 60 ps
     - 1.0 at 888.9 ps (ps)
   * - u_corr
     - beat_q to far_energy_q (input register to lane energies)
     - 30.7
     - 16
     - over 45
   * - u_peak
     - word to product_candidate
     - 32.2
     - 32
     - 41.8
   * - u_corr
     - beat_q to ii_q (lane products)
     - 33.3
     - 8
     - over 38.4
   * - u_corr
     - beat_q to near_energy_q
     - 36.5
     - 12
     - over 45
   * - u_rsum
     - history read to delta_re_q
     - 39.2
     - 1
     - 45.2
   * - u_corr
     - beat_q to iq_q and qi_q
     - 40.0 and 41.6
     - 18
     - 38.4 (qi_q)
   * - u_peak
     - best_metric to product_best
     - 42.6
     - 31
     - 44.8
   * - u_rsum
     - square_q to sum_m
     - 48.8
     - 2
     - 45.5
   * - u_bins
     - port_index to the bin banks' address and enable
     - 60.7 (bank 2) to 76.9 (bank 1)
     - 0
     - 37 to 75

The plan (Release 1.3: a 1.2 GHz speed grade) expected these stages to
start about 17 ps short at placement, and the memory stages up to 19 ps
short. They did not, because the grade was synthesized for 833.3 ps rather
than timed at 833.3 ps after a synthesis for 888.9 ps: the synthesis spent
86 um2 more cell area (1%) and 638 more cells on the shorter clock. The
lane products behind the 256-bit input register (fan-out up to 20 on
beat_q) and the comparator's products in u_peak stay the tightest logic,
as the plan said; the memory stages start with room at placement, and are
decided at the clock tree by the memories' taps.

The early sign-off of the placed layout (lock, placement, sdc,
constrained, exceptions) passed in both modes (sdc 21 of 21 items). The
proof of the placed netlist against the patched RTL (``make
grade-equivalence``) answered EQUIVALENT in 27 s.

Run 1: clock tree and global route
----------------------------------

Read before the next change. The tree balance added two delay buffers on
``axil_clk`` (gap 61.0 ps to 12.0 ps). The memories took the taps that
give the least hold violation while their own inputs keep 30 ps of setup,
the 1.125 GHz flow's floor:

* The clock report failed: ``u_seq.smp_last_in`` and the other stream
  port registers were clocked 42.3 ps after the registers' mean at SS,
  against the 30 ps that sign-off allows. Bin banks 0 and 1 had been
  tapped one level above their leaf, on a net that also clocks the stream
  port registers; the memories' clock buffers loaded it and slowed that
  branch (banks 0 and 1 at 264.9 ps against a mean of 204.5 ps).
* After the repair of the tree stage, the worst path at placement
  parasitics was the clock gate enable of ``u_peak.u_best_gate`` (-1.9 ps),
  and 1,873 hold buffers went in.
* Global route: no overflow, 15.8% of the tracks. The repair ended at
  -4.6 ps on the same clock gate enable. Timed again at placement
  parasitics, the worst endpoints were bin bank 2's and 4's address inputs
  from ``u_bins.port_index`` (-2.0 ps, 18 endpoints under 25 ps): banks 2
  and 3 had been tapped three levels above their leaf, with 34.3 ps of
  input setup at the tree, and the hold buffers on their inputs and the
  wires took 36 ps of it.

Cause and fix: the taps' setup floor, set for 888.9 ps, leaves too little
for the memories' address and enable inputs at 833.3 ps, and the choice of
tap did not look at the port registers. ``flow/g1200.mk`` sets the floor
to 45 ps (``RIM_TAP_SETUP_FLOOR``) and takes a tap only if every port
register of ``clk`` stays within 20 ps of the mean (``RIM_TAP_PORT_GAP``).
Both are read by ``flow/post_cts.tcl``; unset, as in the 1.125 GHz flow,
it chooses as before, and the 1.1 final DEF rebuilt byte for byte with the
changed script.

A price of speed for the repairs (``PNR_AREA_PER_PERIOD = 20``, suggested
by the repair's own report, RSZ-9933) went into the same run. It had no
effect: the flow's scripts do not pass it, the repairs' reports stated the
same price, and the layout came out the same without it. It was taken out.

Run 2: taps with a floor of 45 ps and port registers within 20 ps
-----------------------------------------------------------------

Bin banks 0 and 1 moved to their leaf net (input setup 121 ps), banks 2
and 3 to two levels above it (62 ps), bank 4 one level (96 ps), the odd
ramp memory to the root of the tree (46 ps), the history memory stayed
four levels above its leaf; the port registers stayed within 16.9 ps of
the mean. The clock report passed. The tree stage's repair ended at
-1.0 ps on the clock gate enable (2,368 hold buffers); global route at
-1.2 ps, again only that enable, with no overflow (15.5% of the tracks,
608 hold buffers).

Detailed routing, antenna check and the Vt recovery followed. Sign-off's
checks of the routed layout (``--only slack,electrical,clocks``): setup
+11.7 ps at SS, hold +8.2 ps at FF, shift setup +3,580 ps, electrical and
clocks passed (skew 48.9 ps, port registers within 13.0 ps).

The hand-off views' SPEF check on this layout listed 37 inverters and
buffers named ``rebuffer*`` that drive nothing (1.2: one). They came from
the repair after placement, which left them on the AXI4-Lite output nets
and elsewhere, already in ``3_place.def``.

Run 3: unloaded buffers removed (the grade's layout)
----------------------------------------------------

``RIM_DROP_UNLOADED`` has the tree stage remove buffers and inverters that
drive nothing, repeatedly until none is left: 34 went (the other three
were made later and remain, with no load). Placement is unchanged; the
tree, the repairs and the routing follow from it. Taps as in run 2; the
tree stage's repair ended at -1.3 ps and global route at -2.8 ps, both on
the same clock gate enable (2,372 and 608 hold buffers), no overflow
(15.5%).

The Vt recovery (``flow/vt_recovery.tcl``, unchanged) on the routed
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the recovery
     - After
   * - SLVT
     - 26.2%
     - 14.5%
   * - LVT
     - 73.6%
     - 54.5%
   * - RVT
     - 0.2%
     - 31.0%
   * - Cells moved
     -
     - 10,049 to RVT, 3,781 from SLVT to LVT
   * - Setup at SS, hold at FF (the recovery's extracted timing)
     - +7.0 ps, +9.9 ps
     - +7.0 ps, +9.9 ps
   * - TT leakage, standard cells (``make grade-leakage``)
     - 99.6 uW
     - 66.1 uW
   * - TT leakage with the memories' 1,031.2 uW
     - 1.1308 mW
     - 1.0973 mW

The 1.1 flow reached 23.4% SLVT before its recovery; the grade used 26.2%,
below the 32% limit, and the recovery took it to 14.5% with RVT at 31.0%
and setup and hold unchanged. By the same script, release 1.2's layout
leaks 55.2 uW in its standard cells (``make eco-leakage``), so the grade's
standard cells leak 20% more than 1.2's.

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks on the routed
layout: setup +9.3 ps at SS, hold +9.5 ps at FF, all passed. The worst
setup endpoints of ``clk`` at SS in the sign-off's report:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - port ``m_rpt_tready`` (400 ps budget)
     - enable of ``u_seq.u_config_gate``
     - +9.3
   * - ``u_corr.beat_q``
     - ``u_corr.qi_q``, ``qq_q`` (lane products)
     - +13.2, +13.9
   * - ``u_corr.qq_q``, ``iq_q``
     - ``u_corr.pair_re_q``, ``pair_im_q``
     - +13.6, +14.0

The sign-off reads 48.3 ps of skew on ``clk`` (1.2: 21.5 ps). The
extracted clock report (``make grade-signoff``) shows where: 11 registers
of ``u_bins`` on the leaf net that also feeds the clock buffers of bin
banks 0 and 1 arrive up to 250.7 ps after the edge, against a mean of
216.5 ps; every other register of ``clk`` lies within 13 ps of the mean,
and the port registers within 12.4 ps.

The enable of ``u_peak.u_best_gate``, the repairs' worst endpoint at the
tree and at global route, and the memory stages are not among them, so
each has more than 14 ps. Of ``axil_clk`` the worst is +181.9 ps, from
``scan_in[15]``. No endpoint failed after routing, so the grade needed no
ECO stage on the routed database.

Commit 46f9afd holds this flow; ``make grade-final`` rebuilds the layout
from it (final DEF sha256 2849924361...).

Whole sign-off of the grade's layout
------------------------------------

``signoff run signoff/rim_1200.toml --record`` on the layout of run 3
(development build, flow of commit 46f9afd, eight threads), 47 minutes::

  SIGNOFF PASS rim_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Among its figures: synthesized cells 27,448 (the sign-off's count), placed
cells 32,614, standard-cell area 4,780.7 um2, utilization 57.7%, wire
length 185,902 um, power at TT 56.19 mW of which 7.89 mW in the standard
cells, leakage at TT 84.3 uW in the standard cells and 1.115 mW with the
memories, static IR drop 2.80% on VDD and 2.54% on VSS, DRC 0 markers
beyond the stock ones, LVS passed, frozen passed against the 1.1 final
DEF, die 18,612.6 um2, coverage 100% of lines and branches, mutants 29 of
30 and 20 of 20, bench window 35,087 cycles. The proof against the RTL
passed in 2,617 s. The record check was not applicable: the run wrote
the grade's 15 figures into ``runs/signoff.csv``, which had none. The
release run's sign-off is in the run record (Sign-off of the routed
layout, Release 1.3).

The project's own checks on the same layout passed: floorplan and scan
(16 chains of 284 and 285 flops traced against ``scan_chains.tsv``), the
extracted clock report (port registers within 12.4 ps of the mean at SS),
the Vt mix, the scan flush through the 16 chains, and the four-state
reset check. The hand-off views (``make grade-views``) were built and
checked on the layout of run 2 in development, and passed again on this
layout in the release run.

What was not tried
------------------

Nothing was swept. Denser M5-M6 straps were held back for the IR drop,
which sign-off reads below 3% (run record, Sign-off of the routed layout).
Placement of the bin banks' address registers beside their macros and a
fan-out limit on ``beat_q`` were not needed, since those stages met.
