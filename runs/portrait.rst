The portrait derivative
=======================

Release 1.4 adds a derivative of the 1.125 GHz macro for a 2:3 slot:
release 1.2's function (the frozen RTL with ``eco/rtl.patch``) synthesized
at 888.9 ps and laid out in a die of 111.51 x 166.86 um (specification,
Release 1.4). This record covers each run of the derivative that decided
something, from the first placement to the signed-off layout, failed
attempts included. Every run used eight threads. Timing before routing is
the flow's own estimate (placement or global-route parasitics) and is
marked so; routed figures come from the sign-off command's checks on the
extracted layout.

How the derivative is built
---------------------------

``tools/portrait.mk`` runs the flow of ``tools/flow.mk`` in the work tree
``build/portrait`` as flow variant ``portrait``, with the 1.125 GHz
constraints, the configuration ``flow/portrait.mk`` and the floorplan
script ``flow/floorplan_portrait.py``. The script turns the 1.1 core by a
quarter turn (107.19 um wide, exactly 1,985 sites, and 162.594 um snapped
down to 602 rows), keeps the order of the 1.1 pins along each edge, and
places the memories by its own rules. The 1.1 floorplan script, the
grade's and their outputs are unchanged. Every setting that only the
derivative needs is a variable that the 1.x and 1.3 configurations leave
unset (``RIM_TAP_REGISTER_SHIFT``, ``RIM_TAP_BUFFER_AT_NET``,
``RIM_VT_SLEW_GUARD``, ``POST_GLOBAL_ROUTE_TCL``).

Run 1: synthesis and placement
------------------------------

Commit 6dfefdb. The synthesis is 1.2's: the same script, RTL and
constraints gave the same 26,818 cells (4,558 registers, 8,962.2 um2).
The floorplan put the scan netlist and the memories at 53.9% of the core,
as in 1.1.

After placement and repair, at SS with ideal clocks and placement
parasitics, setup was +22.2 ps (no endpoint negative) and hold at FF
+1.4 ps. No stage started short. The memory stages came first:

.. list-table::
   :header-rows: 1

   * - Memory
     - Site
     - Address (ps)
     - Enable (ps)
     - Read data (ps)
   * - bin bank 0
     - north edge, pins east
     - 62.8
     - 48.0
     - 434.1
   * - bin bank 1
     - column, bottom
     - 78.1
     - 87.9
     - 459.2
   * - bin bank 2
     - column, middle
     - 87.2
     - 70.5
     - 469.4
   * - bin bank 3
     - column, top
     - 68.7
     - 70.3
     - 467.8
   * - bin bank 4
     - facing bank 2
     - 88.6
     - 111.5
     - 477.9
   * - history
     - centre
     - 416.2 (read)
     - 626.0
     - 49.5

The bin banks' address and enable inputs had 37 to 75 ps at the 1.0
placement, and 48.0 to 111.5 ps here: ``bank_addr`` now spans a column,
but the bin logic sits between the column and bank 0, so no bank is far
from it. The history read (49.5 ps) is as in 1.0 (45.2 ps). The logic
stages start tighter than in 1.0:

.. list-table::
   :header-rows: 1

   * - Unit
     - Stage
     - Worst slack (ps)
     - Endpoints under 60 ps
     - 1.0 at placement (ps)
   * - u_peak
     - best_metric to product_best
     - 22.2
     - 35
     - 44.8
   * - u_corr
     - tree_first to acc_re_q
     - 25.5
     - 2
     -
   * - u_corr
     - beat_q to iq_q, qi_q, ii_q, qq_q (lane products)
     - 25.9 to 28.4
     - 32
     - over 38.4
   * - u_peak
     - word to product_candidate
     - 26.6
     - 31
     - 41.8
   * - u_rsum
     - square_q to sum_m
     - 30.2
     - 4
     - 45.5

The sample pins now spread over 79 um of the west edge instead of 52 um,
so the correlation bank's lanes stretch north and the lane products and
comparators carry longer wires. Nothing was changed for that: every stage
had over 20 ps at placement.

Run 2: the clock tree
---------------------

The tree stage ran three times.

Attempt 1 stopped at bin bank 0. With the derivative's tap rule (no
register of ``clk`` may move by more than 10 ps from its latency without
the tap, the port registers within 20 ps of the mean, and a stop when no
level qualifies), the trials for bank 0 moved registers by 37.3 ps on its
own leaf and by 12 to 130 ps on every level above it. The memory's clock
buffer stood beside its clock pin, at the top of the macro on the north
edge, and the leaf's nearest register was 89 um away, so every tapped net
carried 89 um of wire. This is the 1.3 grade's finding in a larger form:
there, 11 registers on the leaf of banks 0 and 1 arrived 34 ps late.

Fix: ``RIM_TAP_BUFFER_AT_NET`` moves the buffer, for each trial, to the
cell of the tapped net nearest the memory. The tapped net then gets a
short stub, and the buffer drives the wire to the memory.

Attempt 2 stopped at bin bank 4. The trials moved registers by 0.9 to
5.9 ps at any level, but the stream port registers stood 19.4 to 21.6 ps
from the mean: the untapped tree itself put them 19.4 ps away, and the
first four taps added 0.6 ps. The grade's 20 ps bound then left no level
for bank 4.

Fix, from this tree: the port bound is 22 ps, 2.6 ps above the untapped
tree and 8 ps inside the sign-off's 30 ps. The register bound stays at
10 ps, over the 5.9 ps of any trial. The memories' input floor is 45 ps,
as in the grade, whose bin banks lost 36 ps from the tree to global
routing.

Attempt 3 passed. The levels taken (setup at the memory's inputs and the
port registers' distance, as the stage measured them):

.. list-table::
   :header-rows: 1

   * - Memory
     - Level above its leaf
     - Input setup (ps)
     - Port registers (ps)
     - Largest register shift of the trials (ps)
   * - bin bank 0
     - 2
     - 88.5
     - 20.2
     - 4.1
   * - bin bank 1
     - 3
     - 54.6
     - 20.2
     - 2.9
   * - bin bank 2
     - 2
     - 75.1
     - 20.9
     - 3.0
   * - bin bank 3
     - 4
     - 46.6
     - 21.4
     - 3.5
   * - bin bank 4
     - 1
     - 111.1
     - 21.4
     - 2.8
   * - ramp even
     - 4
     - 117.6
     - 21.0
     - 
   * - ramp odd
     - 4
     - 162.9
     - 6.2
     - 
   * - history
     - 5
     - 397.9
     - 6.7
     - 

No memory took a register leaf. The project's clock report at the tree
(placement parasitics) gave a ``clk`` skew of 16.1 ps at SS and 12.6 ps at
FF, with the port registers within 6.8 ps of the mean. Its port set is
the registers that the sign-off's ``clocks`` check judges, and is smaller
than the tap stage's (which also counts the reset's fan-out). The
memories are clocked 0 to 77 ps after the registers' mean at SS (bank 0
latest, at the far end of its wire), and the history memory 32 ps before
it. After the tree's repair the estimate was +1.7 ps setup and +8.2 ps
hold.

Run 3: global and detailed routing
----------------------------------

Global routing had no overflow on any layer (16.1% of the resources
used). Before its repair, the flow's estimate was -13.5 ps at bin bank
0's ``addr_in[5]``, the memory stage that the plan named. The repair
sized 2,508 cells, reached +15.4 ps, and added 612 hold buffers. The
stage that removes unloaded buffers after it found none (the tree stage
had removed 6). Detailed routing ended with no violation after five
iterations; the routed wire length is 191,990 um (1.1: 181,002 um), 6%
more for the taller outline.

The sign-off command's ``ir`` check cannot read the global-route
database: its extraction found no routed net (``signoff run ... --only
power,ir`` on ``5_1_grt.def``). The drop was therefore first read on the
routed layout, whose grid is the same from the floorplan on (see
Sign-off).

Run 4: Vt recovery
------------------

Before the recovery the routed layout had SLVT 26.0% and RVT 0.2%. The
first recovery reached RVT 31.0% and SLVT 11.8%, and sign-off's slack
check passed (+12.5 ps setup, +9.6 ps hold), but its ``electrical`` check
failed: five hold buffers moved to RVT drove long wires at up to 369 ps of
slew, over the 320 ps limit.

Fix: ``RIM_VT_SLEW_GUARD`` takes back a batch that adds a slew violation,
as one that breaks setup or hold is. The recovery then gave RVT 31.0% and
SLVT 11.7%, with 9,821 cells moved to RVT and 4,490 from SLVT to LVT, and
the ``electrical`` check passed. Sign-off's slack check read +16.2 ps
setup at SS and +9.6 ps hold at FF.

Leakage at TT (``make portrait-leakage``, no activity):

.. list-table::
   :header-rows: 1

   * - Database
     - Total (mW)
     - Standard cells (uW)
     - Memories (mW)
   * - router's (before the recovery)
     - 1.1269
     - 95.7
     - 1.0312
   * - final (after it)
     - 1.0888
     - 57.6
     - 1.0312

No endpoint failed after routing, so no ECO stage was written for the
derivative.

Sign-off
--------

``make portrait-signoff THREADS=8`` in development, at commit 627aff4 with
the layout that commit c71bbc0 also builds, ran the project's own layout
checks and then the whole sign-off:

* floorplan and scan check against the derivative's targets: passed (62
  rules; 16 chains of 284 and 285 flops);
* extracted clock report: ``clk`` skew 15.2 ps at SS and 11.6 ps at FF,
  port registers within 6.4 ps of the mean, ``axil_clk`` 3.8 ps from
  ``clk``'s mean;
* Vt mix: SLVT 11.7%, RVT 31.0%; scan flush through 16 chains; four-state
  reset check: passed;
* sign-off: 29 checks passed; ``record`` failed because
  ``runs/signoff.csv`` had no rows for ``rim_portrait`` yet. The release
  run writes them (run record, Sign-off of the routed layout).

The static IR drop passed at 2.92% on VDD (20.4 mV) and 2.26% on VSS. The
worst VDD point is the even ramp memory's supply pin at the north-west
corner (679.6 mV). Standard cells beside the VDD pad at 33.3 um east and
103.4 um north read 695 to 696 mV, cells at 13.3 um and 120 um north 689
mV, and cells beside the ramp memory 683 mV. The drop is therefore the path
from the nearest VDD pads, 40 um south and 40 um east of the corner,
through the M8 and M9 straps, not the M5 and M6 straps under the memories.
Denser M5-M6 straps would not shorten that path, and the drop is within
the limit, so they were not tried. The margin is 0.08 points, on the
assumed bump map (1.2: 2.62%).

.. list-table:: The derivative against 1.2 (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.2 (1.125 GHz, 3:2)
     - Derivative (1.125 GHz, 2:3)
   * - Setup, func, SS / FF
     - +18.2 / +245.7 ps
     - +16.2 / +250.7 ps
   * - Hold, func, FF / SS
     - +8.8 / +24.9 ps
     - +9.6 / +26.6 ps
   * - Setup, shift, SS / FF
     - +3,553.0 / +3,756.8 ps
     - +3,565.6 / +3,761.8 ps
   * - Hold, shift, FF / SS
     - +8.8 / +24.9 ps
     - +9.6 / +26.6 ps
   * - ``clk`` skew at SS, port registers from the mean
     - 21.5 ps, within 11.2 ps
     - 15.4 ps, within 6.5 ps
   * - Vt mix, RVT / LVT / SLVT
     - 30.9 / 57.0 / 12.2%
     - 31.0 / 57.3 / 11.7% (26.0% SLVT and 0.2% RVT before the recovery)
   * - Leakage at TT, sign-off's workload (standard cells)
     - 1.1011 mW (69.9 uW)
     - 1.1039 mW (72.7 uW)
   * - Leakage at TT, no activity, standard cells
     - 55.2 uW after the recovery
     - 95.7 uW before, 57.6 uW after
   * - Power at TT (standard cells)
     - 52.60 mW (7.31 mW)
     - 52.77 mW (7.48 mW)
   * - Static IR drop, VDD / VSS
     - 2.62 / 2.38%
     - 2.92 / 2.26%
   * - Placed cells, with taps
     - 31,168
     - 31,879
   * - Standard-cell area, utilization
     - 4,619.8 um2, 56.8%
     - 4,698.8 um2, 57.2%
   * - Die
     - 166.914 x 111.51 um, 18,612.6 um2
     - 111.51 x 166.86 um, 18,606.6 um2
   * - Routed wire length, vias
     - 181,514 um, 285,729
     - 191,991 um, 290,577

The sign-off's skew (15.4 ps) and port figure (6.5 ps) differ slightly
from the project's clock report (15.2 and 6.4 ps), which measures the
same registers at the middle of their early and late arrivals.

What was not run or not met
---------------------------

* No ECO stage: no endpoint failed after routing.
* The sign-off's ``ir`` check could not read the global-route database
  (no routed net), so the drop was read on the routed layout.
* Denser M5-M6 straps were not tried (see above); the VDD drop is 0.08
  points from the limit on the assumed bump map.
* The tap stage's port bound is 22 ps, not the grade's 20 ps, because the
  untapped tree already put the stream port registers 19.4 ps from the mean
  by the stage's own measure.
* The memories' timing views are typical only, as in 1.x.
