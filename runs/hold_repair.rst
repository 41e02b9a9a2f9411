Hold repair recovery (release 1.1)
==================================

Release 1.0 closed timing with 3,857 hold buffers. This pass finds where
they sit and why, and takes most of them back on the same RTL, outline,
limits and Vt targets. The scan chains are ordered again once the clock
tree exists, the hold buffers that the repair after placement put in
against ideal clocks are taken out once the tree exists, each memory's
clock tap is chosen by the hold it leaves, and the repair's hold margin is
set from a measured gap. The Vt recovery now reaches further, so that the
leakage falls with the area. In the release layout (run hold-5) hold
buffers fell from 3,857 to 2,308, standard-cell area by 136.7 um2 and
leakage by 22 uW, with setup and hold met in both modes at every corner.

Hold buffers by class
---------------------

``make repair-buffers`` (``scripts/repair_buffers.py``) reads a routed
netlist and puts every buffer that repair inserted into a class by what it
drives through buffers and inverters. A buffer that reaches only scan
inputs lies on a shift path. One that reaches a memory pin counts at the
memory inputs, whatever else it also drives. The script also traces the 16
chains from the netlist against the chain record and fails on a chain that
is cut or out of order. On a copy of the netlist with chain 5 cut
(``make repair-buffers-fault``, also in CI on the placed netlist) it stops
with::

  repair buffers: chain 5 position 142: SI of u_ramp.beat_symbol[2]$_DFF_P_ is reached from
  u_ramp.beat_symbol[2]$_DFF_P_ (QN), not from u_seq.prb_index[2]$_SDFFE_PP0P_ (QN); the chain
  is cut or out of order

On the 1.0 layout (the clean build of cacfeb3), read from the netlist of
each repair stage:

.. list-table:: Hold buffers of release 1.0 by stage
   :header-rows: 1

   * - Class
     - After placement
     - After the tree
     - After global routing (final)
   * - Shift paths
     - 91
     - 987
     - 1,225
   * - Shift and functional paths
     - 0
     - 67
     - 86
   * - Memory inputs
     - 371
     - 964
     - 1,164
   * - Other functional paths
     - 16
     - 1,161
     - 1,382
   * - All
     - 478
     - 3,179
     - 3,857

The shift paths held 1,311 of the 3,857 (34%). The memory inputs held
1,164: 791 on the single-port memories' write data, 307 on the history
memory's write data and 71 on addresses and enables. Of the other
functional buffers, 893 start at the sample, PRB and AXI4-Lite write data
ports.

Scan order
----------

In 1.0 the chains were stitched by location after the first global
placement, before the tree. We timed the 1.0 placement after the tree and
before its repair, with the chains as stitched. 1,906 of the 4,540
flop-to-flop shift paths joined flops on different leaf nets, and 784 shift
paths were under the 10 ps margin (171 under zero), all of them between
leaf nets. The 2,634 paths within one leaf net kept at least 10.7 ps.
Between leaf nets the two clock paths part high in the tree, so the 5%
early and late derates act on tens of ps of clock path of their own, and a
path from ``axil_clk`` to ``clk`` or back also carries the 20 ps clock-pin
skew.

``flow/scan_order.tcl`` now runs after the tree is built and balanced and
before its repair. It stitches the chains again leaf net by leaf net. The
leaf nets fill 16 strips from west to east, ``clk`` leaves before
``axil_clk`` leaves, with the same chain lengths (285 for chains 0 to 11,
284 for 12 to 15) and ports as before. Within a strip a chain runs north
through the west half and back south through the east half, the leaves of
the strip's other clock in one run, and within a leaf each next flop is
the nearest. The chain starts on the earliest ``clk`` leaf within 20 um of
its start where there is one, because the scan inputs are timed against
the mean arrival of ``clk``. Chain 15 holds only ``axil_clk`` flops and
chain 14 has no ``clk`` leaf near its start, so both start on
``axil_clk``. The scan port cells are kept by the repair (dont_touch), since
the order starts and ends at them. The stitch after placement stays, so
that the placed netlist has chains for its own checks, and its order is
kept in ``build/flow/scan_chains_place.tsv``. The final order is in
``build/flow/scan_chains.tsv``, which the layout check and the scan flush
trace, and which only the order after the tree writes.

The first form of the new order, leaf by leaf in strips, was timed on the
same 1.0 placement and tree before the repair: 4,314 shift paths then lay
within one leaf net, and 66 were under the margin against 784. Its last
form was chosen on a 1.1 placement, each variant taken through the tree
and global routing:

.. list-table:: Scan order variants (after global routing)
   :header-rows: 1

   * - Order
     - Shift paths within one leaf
     - Scan wire (um)
     - Shift-path hold buffers
   * - Leaf by leaf in strips, a strip's ``axil_clk`` leaves in one run
     - 4,339 of 4,540
     - 10,263
     - 136
   * - The same, turning round each step to a later leaf within 15 um
     - 4,339
     - 10,561
     - 136
   * - The same, starting on the earliest ``clk`` leaf
     - 4,339
     - 10,535
     - 134
   * - That, with ``clk`` leaves before ``axil_clk`` leaves (kept)
     - 4,338
     - 10,557
     - 118

The scan wire is the Manhattan length from port cell to port cell through
the flops, as the order script prints it. Against the stitch order of the
same placement (8,799 um) the kept order costs 20% more scan wire. Turning
steps round toward earlier arrival saved nothing and was not kept. In the
release layout (run hold-5) 4,348 shift paths share a leaf net, the scan
wire is 10,439 um against 8,806 um at the stitch, and 114 hold buffers lie
on shift paths, 8.7% of 1.0's 1,311. 38 of them stand behind the scan inputs of the first
flops, whose hold is timed from a zero minimum input delay at the mean
arrival of ``clk``. Most of the rest sit where a chain passes between two
gated branches.

Hold buffers of the placement repair
------------------------------------

The repair after placement fixes setup and hold against ideal clocks. In
1.0 it put 371 buffers at memory inputs, each in front of a 50 ps hold time
with no clock skew counted, and nothing took them back. They are now
removed once the tree exists, before the memory taps are chosen and before
the repair after the tree, which puts back what the tree needs
(``flow/post_cts.tcl``). In run hold-5, 478 of the 479 went. The tool
kept ``hold3118``, between the ``scan_in[14]`` port and its port cell, on
a port path that the tree does not change, while the log line of that run
counted it as removed. The log now names what stays.

We first had that repair fix setup alone, with hold declared false in its
session (runs hold-1 and hold-2). Its setup sizing then changed too (7,662
cells resized against 6,458), and the sign-off's proof of the final
netlist against the RTL failed: it could not pair the 1,368 registers of
two-dimensional arrays in the correlation bank and the sum unit, and 118
registers that they feed differed. The proof against the synthesized
netlist and all 24 gate-level runs passed on the same layouts. The stock
repair after placement with its buffers taken out after the tree keeps
the proof passing, as the runs below show.

Logic rebuilt after the tree
----------------------------

The repairs after the tree and after global routing may swap pins and
rebuild cones of logic. With them, the RTL proof failed in the same way.
We ran the proof alone (``signoff run --only rtl``) on layouts that differ
in one setting each:

.. list-table:: The sign-off's proof against the RTL
   :header-rows: 1

   * - Layout
     - rtl
   * - 1.0 (cacfeb3), with the sign-off command in use now
     - pass (269 s)
   * - hold-2 without the scan order
     - fail, 118 registers
   * - hold-2 with the stock repair after placement
     - pass
   * - Placement hold buffers taken out after the tree, pin swaps on
     - fail, 118 registers
   * - The same, pin swaps off (hold-3)
     - pass (277 s)

``SKIP_PIN_SWAP = 1`` therefore keeps the synthesized logic and pin order
in the repairs after the tree, with its reason in ``flow/config.mk``. The
repair after placement still sizes, buffers and swaps as in 1.0.

Memory inputs
-------------

A memory input needs 50 ps of hold at every corner, because the memories
have a typical view only, plus the 8 ps uncertainty. The memories' doubled
derate acts on their delays, not on that check, and stays as it is. In 1.0
each memory's clock buffer moved up the tree until the memory was clocked
at the registers' mean, while its drivers often sit on earlier gated
branches. In the 1.0 layout at FF, bank 0's ``wd_in[5]`` is launched at
100.8 ps by ``u_bins.write_word[5]`` and the memory is clocked at
124.1 ps, so the path needed 23 ps more than at zero skew. After routing,
the Vt recovery turned many of the repair's hold buffers into RVT cells,
and the write-data inputs ended with 22 to 78 ps of hold slack (mean
42 ps) in the extracted layout at FF.

A memory clocked earlier loses input setup, of which the write data has
hundreds of ps and the bin banks' addresses and enables 37 to 75 ps at SS
in 1.0. Its read data, which leaves 218 ps after its clock, gains. The
memory's clock buffer is now tried on every level of the tree above its
leaf net and takes the level with the least total hold violation of the
design, while its own inputs keep 30 ps of setup. Two other rules were
tried on the same placement:

.. list-table:: Memory clock tap (hold buffers after global routing)
   :header-rows: 1

   * - Rule
     - Memory inputs
     - All
   * - Lowest level that gives the inputs the margin with 10 ps to spare
     - 267
     - 2,435
   * - Least total hold violation (kept)
     - 549
     - 2,389
   * - As kept, with the memory's buffer beside the tap's driver
     - not routed
     - 2,634 after the tree alone

The first rule clears the memory inputs but hangs long clock wires on
nets high in the tree, which moves their registers against the port
budgets: the sample data ports then needed 1,151 buffers against 775. The
third drives the whole wire to the memory from the memory's own buffer,
whose slow edge clocked the memory late. In run hold-5 the memory inputs
hold 393 hold buffers, 336 of them on the single-port memories' write
data.

Hold margin
-----------

``make hold-gap`` times the hold of every endpoint of a final layout with
the repair's two estimates, placement parasitics after the tree and
global-route parasitics after global routing (both corners in one session,
as the repair sees them), and with the extracted layout, one corner a
session as sign-off times it. On the 1.0 layout, for its 9,951 endpoints:

.. list-table:: Extracted minus estimated hold slack, 1.0 layout, fast corner (ps)
   :header-rows: 1

   * - Estimate
     - Median
     - 1%
     - Least
     - Least, estimate under 20 ps
   * - After the tree
     - -0.60
     - -17.01
     - -32.73
     - -7.67
   * - After global routing
     - -0.38
     - -8.05
     - -17.57
     - -7.86

The extracted session reads the same worst hold as sign-off, 7.66 ps at
FF. At the slow corner one endpoint is under 20 ps in one estimate, and
the least extracted hold there is 17.4 ps. The large gaps belong to
endpoints with ample slack, which the repair never touches. Among those
that the repair brings near its margin, the extracted hold is at most
7.7 ps below the estimate after the tree and 7.9 ps below the one after
global routing, which the repair checks last, all of them on input-port
paths into the correlation bank. ``HOLD_SLACK_MARGIN`` is therefore 8 ps
in place of 10, with the reason beside it in ``flow/config.mk``. The 8 ps
hold uncertainty and the 20 ps clock-pin skew are unchanged.

A first measurement read the constraints before the parasitics, so the
port budgets took their reference registers from a timing without wires.
It gave 6.6 and 5.6 ps, and runs hold-1 to hold-4 used a margin of 7 ps.
On hold-3 the corrected measurement gives 5.4 and 6.5 ps. On the release
layout (hold-5, margin 8 ps) it gives 4.5 ps after the tree and 5.1 ps
after global routing, and the extracted session and sign-off both read
+8.9 ps of hold at FF and +24.7 ps at SS.

Leakage and the Vt recovery
---------------------------

Run hold-3 signed off with 1.132 mW of leakage at TT, above 1.0's
1.123 mW, because 23.4% of its cells were SLVT against 19.3%: without pin
swaps the repairs after the tree size more cells to SLVT. The Vt
recovery's pass from SLVT to LVT stopped at the first batch of 25 cells
that broke its setup guard, after 562 cells. It now leaves such a batch as
it is and goes on down the candidates. On the same routed layout it moved
4,082 cells from SLVT to LVT, SLVT fell to 12.1%, and sign-off (slack,
electrical and power only, run hold-4) read 1.101 mW of leakage, 52.575 mW
in all and +17.1 ps of setup at SS. The pass still gives up at most 5 ps
of the setup that the layout tool's timing reads before it.

Runs
----

Each whole sign-off ran on the development build with six threads. The
runs that ran one check alone are in the table above.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - hold-1
     - scan order, memory taps, setup-only repair after placement, margin 7 ps
     - SIGNOFF FAIL: rtl (1,368 registers unpaired), record (area and wire moved over 2%);
       setup +31.1 ps, hold +7.4 ps
   * - hold-2
     - hold-1 without pin swaps after the tree, ``--record``
     - SIGNOFF FAIL: rtl; setup +22.6 ps, hold +8.0 ps
   * - hold-3
     - stock repair after placement with its hold buffers taken out after the tree, ``--record``
     - SIGNOFF PASS (28 passed); leakage 1.132 mW, SLVT 23.4%
   * - hold-4
     - hold-3's routed layout through the new Vt recovery; slack, electrical and power only
     - pass; leakage 1.101 mW, setup +17.1 ps
   * - hold-5
     - margin 8 ps, the whole layout again, ``--record``
     - SIGNOFF PASS (28 passed); the figures below

Before and after
----------------

1.0 is the clean ``make signoff`` of cacfeb3 (runs/signoff.rst). 1.1 is
run hold-5, the whole sign-off of this change's layout with ``--record``,
which the release run repeats (runs/signoff.rst). Buffer classes are from
``make repair-buffers`` on each final netlist and the Vt mix from ``make
vt-mix``. Power and leakage are the sign-off's TT figures from its workload
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Hold buffers on shift paths (with those shared with functional paths)
     - 1,311
     - 114
   * - Hold buffers at memory inputs
     - 1,164
     - 393
   * - Hold buffers on other functional paths
     - 1,382
     - 1,801
   * - Hold buffers in all (area)
     - 3,857 (328.1 um2)
     - 2,308 (200.0 um2)
   * - Setup and design repair buffers and inverters
     - 1,111
     - 1,137
   * - Standard-cell area (``cell_area_um2``)
     - 4,749.4 um2
     - 4,612.7 um2
   * - Placed cells, taps included
     - 32,664
     - 31,075
   * - Utilization of the core
     - 57.5%
     - 56.7%
   * - Setup slack, func, SS
     - +27.0 ps
     - +18.2 ps
   * - Hold slack, func and shift, FF
     - +7.7 ps
     - +8.9 ps
   * - Setup slack, shift, SS
     - +3,599.9 ps
     - +3,553.0 ps
   * - ``power_mw`` (``macro_power_mw``)
     - 52.701 (45.288) mW
     - 52.594 (45.288) mW
   * - Standard cells' power (``power_mw`` less ``macro_power_mw``)
     - 7.413 mW
     - 7.306 mW
   * - Leakage, TT (standard cells)
     - 1.123 mW (91.8 uW)
     - 1.101 mW (69.8 uW)
   * - Vt mix, RVT / LVT / SLVT
     - 31.0% / 49.7% / 19.3%
     - 31.0% / 56.8% / 12.2%
   * - Wire length
     - 176,425 um
     - 181,003 um
   * - Static IR drop, VDD / VSS
     - 2.58% / 2.38%
     - 2.62% / 2.38%
   * - ``clk`` skew at SS (clock report)
     - 30.0 ps
     - 20.6 ps

The other functional hold buffers rose from 1,382 to 1,801, almost all of
them between the sample and PRB data ports and the registers that take
them (868 and 275 buffers). Those ports are timed from a zero minimum input
delay at the mean clock arrival, and in 1.0 the repair after placement had
put some of its ideal-clock buffers on them, which are now taken out and
put back by the repair after the tree, one endpoint at a time. Setup slack
is 8.8 ps lower than at 1.0, because the Vt recovery now spends slack on
leakage and the repairs after the tree have no pin swaps.

Not run or not kept
-------------------

- The classes are read from netlist connectivity and instance names. A
  buffer that repair renamed, or one that synthesis inserted, would show as
  an unknown name and stop the script; none did.
- The gap was measured on the 1.0 and the 1.1 layouts only.
- The input-port hold buffers, now the largest class, were not addressed.
  The tree clocks some of the correlation bank's input registers up to
  40 ps after the mean arrival that the port budgets count from.
- The cause of the RTL proof's failure on layouts with rebuilt logic was
  found by the runs above, not inside the proof. Setup repair after the
  tree now has no pin swaps or rebuilt cones to use.
