First placement
===============

The first layout of the full design stops after placement and repair. It
judges the floorplan, the constraints and the timing before the clock tree.
Figures rest on the memories' typical-only views and on placement
parasitics, with ideal clocks, so they are estimates.

Outline
-------

The scan netlist's standard cells (4,222 um2 once every register is a scan
flop) and the eight memories (5,197 um2) fill 54% of the core. The figures
below are for the RTL as synthesized last (26,928 cells); the fixes further
down were found on an earlier netlist of 26,174 cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 167.08 x 111.51 um (3:2)
   * - Core
     - 162.76 x 107.19 um, 2.16 um inside the die
   * - Keep-out
     - 25 x 25 um at the north-east corner of the die
   * - Utilization after placement and repair
     - 55.6% (cells, taps and memories over the core)

Cells by unit
-------------

From synthesis, before the scan swap, the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Logic
     - Buffers and inverters
     - Registers
     - Clock gates
     - Memories
   * - u_reset
     - 5
     - 0
     - 2
     - 3
     - 0
     - 0
   * - u_seq
     - 1,053
     - 548
     - 260
     - 240
     - 5
     - 0
   * - u_corr
     - 9,580
     - 5,883
     - 2,173
     - 1,519
     - 5
     - 0
   * - u_rsum
     - 4,384
     - 2,676
     - 887
     - 812
     - 8
     - 1
   * - u_bins
     - 1,166
     - 615
     - 314
     - 228
     - 4
     - 5
   * - u_ramp
     - 1,915
     - 927
     - 517
     - 465
     - 4
     - 2
   * - u_peak
     - 7,619
     - 5,009
     - 1,663
     - 926
     - 21
     - 0
   * - u_ctrl
     - 252
     - 104
     - 78
     - 69
     - 1
     - 0
   * - u_axil
     - 907
     - 418
     - 181
     - 294
     - 14
     - 0
   * - top
     - 47
     - 41
     - 6
     - 0
     - 0
     - 0
   * - total
     - 26,928
     - 16,221
     - 6,081
     - 4,556
     - 62
     - 8

The placed design holds 28,904 standard cells besides 2,723 taps, among them
386 hold buffers, mostly at the memories' inputs. SLVT cells are 23.9% of
them, and the only RVT cells are the 62 clock gates.

Timing
------

Setup at SS and hold at FF, func mode as sign-off reads it (scan_en held
low), after placement and repair:

.. list-table::
   :header-rows: 1

   * - Check
     - WNS (ps)
     - TNS (ps)
   * - setup, SS
     - +38.4
     - 0
   * - hold, FF
     - +1.3
     - 0

The worst stages at SS:

.. list-table::
   :header-rows: 1

   * - Unit
     - Stage
     - Worst slack (ps)
     - Endpoints under 60 ps
   * - u_corr
     - beat_q to qi_q (input register to lane products)
     - 38.4
     - 5
   * - u_peak
     - word to product_candidate
     - 41.8
     - 26
   * - u_peak
     - best_metric to product_best
     - 44.8
     - 19
   * - u_corr
     - pair_energy_q to tree_energy_q
     - 45.0
     - 3
   * - u_rsum
     - history read to delta_re_q
     - 45.2
     - 3
   * - u_rsum
     - square_q to sum_m
     - 45.5
     - 4

The lane products behind the 256-bit input register (fan-out up to 15 on
beat_q) and the comparator's products in u_peak are the tightest stages. The
history read in u_rsum starts from the memory's clock pin, so its slack moves
with the memory's clock arrival once the tree is built.

A trial global route of the placed design ends with no overflow and 13.9% of
the tracks in use. The fullest place (89%) lies at the pin edge of the
history memory.

The early sign-off (lock, sdc, constrained, exceptions, taps) passes in
both modes.

What failed on the way
----------------------

- The floorplan check failed the first outline: the core was 3:2, the die
  1.475. The die is now solved as 3:2 with the core a margin inside it.
- At this core height the history macro, centred, overlapped bank 1. It now
  sits at the centre in x, below the north row with a pin channel between,
  and the generator refuses any overlap.
- The power grid stopped at channel repair (PDN-0179) while the grid script
  ran the generator itself, which the flow's stage also does.
- The first early sign-off failed sdc: no port entry gave the driver and the
  load, and the reset and scan ports in func and all ports in shift had no
  budget. The sign-off configuration now states them.
- Repair after placement bars no cells of its own, so it took RVT and the
  platform's barred small cells (1,678 scan flops moved to RVT). With the
  flow's list applied there:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS, SS (ps)
     - +17.7
     - +28.2
   * - hold WNS, FF (ps)
     - +1.3
     - +1.3
   * - RVT cells other than clock gates
     - 7,322
     - 0
   * - hold buffers
     - 183
     - 406

Trial clock tree
----------------

One run of the flow's clock tree stage with the post-tree hook (the
constraints read again with the tree built, then repair) shows where the
next stage starts. The core clock's tree has 172 to 229 ps of latency and
56 ps of skew, the AXI4-Lite clock's 159 to 162 ps, so the two trees are not
yet balanced as the plan asks. After it, setup is +16.6 ps at SS and hold
-1.8 ps at FF (TNS -3.6 ps), with 1,537 hold buffers. The memories' clock
pins were left where the tree builder put them.

Not yet run
-----------

Clock tree, routing, scan stitching, extraction and the whole sign-off.
Hold at FF is measured with ideal clocks only.

.. image:: rim_place.png
