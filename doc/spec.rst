Hohoe-RIM design specification
==============================

Hohoe-RIM estimates the delay of remote gNB downlink interference that
atmospheric ducting carries into the first uplink symbols of a TDD carrier.
It correlates each uplink sample with the sample one FFT length (1,024
samples) later, sums the products over the 72-sample cyclic prefix, and
accumulates the squared sum in 1,096 sample-offset bins. The bin with the
strongest normalized correlation gives the sample part of the delay. A fit
of the interference power against the uplink symbol index gives the whole
symbols. The block is one hardened ASAP7 macro, ``rim``, with a core clock
``clk`` of 1.125 GHz and an AXI4-Lite clock ``axil_clk`` of half that
rate. The ports, the register map and the run rules are in the Hohoe-RIM
interface document. This document specifies the units behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_reset``
     - ``rim_reset``
     - reset pin register and the reset of each clock domain
   * - ``u_seq``
     - ``rim_seq``
     - stream handshakes, framing, window and symbol counts, run state
   * - ``u_corr``
     - ``rim_corr``
     - conjugate products, energies, lane trees, antenna accumulate
   * - ``u_rsum``
     - ``rim_rsum``
     - 72-sample running sums, history in one two-port macro
   * - ``u_bins``
     - ``rim_bins``
     - 1,096 bins in five single-port macros
   * - ``u_ramp``
     - ``rim_ramp``
     - per-PRB power sums in two single-port macros
   * - ``u_peak``
     - ``rim_peak``
     - peak search, power fit, delay and distance, report register
   * - ``u_ctrl``
     - ``rim_ctrl``
     - core-clock side of the registers: commands, status, memory reads
   * - ``u_axil``
     - ``rim_axil``
     - AXI4-Lite slave and configuration registers on ``axil_clk``

``rim_pkg`` holds ``LANES`` and the widths and latencies below. The wrappers
``rim_sram_sp256x64`` (fakeram_256x64), ``rim_sram_tp128x64``
(fakeregfile_128x64) and ``rim_cg`` (ICGx1_ASAP7_75t_R) are the only
modules that instantiate kit cells or macros.

Arithmetic rules
----------------

Every narrowing by n bits rounds half to even. With q = floor(x / 2^n) and
r = x - q 2^n, the result is q + 1 when r > 2^(n-1), or when r = 2^(n-1)
and q is odd, and q otherwise. This holds for signed x with floor toward
minus infinity. We write rhe(x, n).

Every accumulator saturates at its field's largest value. No value in the
block is negative after the correlation bank's records, so no accumulator
saturates low.

Correlation bank
----------------

For lane a with x = I(n) + jQ(n) and y = I(n+1024) + jQ(n+1024):

* c_re = I(n) I(n+1024) + Q(n) Q(n+1024), 17-bit signed
* c_im = Q(n) I(n+1024) - I(n) Q(n+1024), 17-bit signed
* e = I(n)^2 + Q(n)^2 + I(n+1024)^2 + Q(n+1024)^2, 17-bit unsigned

The lane trees add the eight lanes of a beat (20 bits each). The antenna
accumulate adds the eight beats of a sample in a one-cycle loop, restarted
by the first beat of each sample: A_re, A_im (23-bit signed) and A_e
(23-bit unsigned). The sample's record is 64 bits:

* ``rec[21:0]`` = rhe(A_re, 1), 22-bit signed
* ``rec[43:22]`` = rhe(A_im, 1), 22-bit signed
* ``rec[63:44]`` = rhe(A_e, 3), 20-bit unsigned

With 8-bit inputs ``|A_re|``, ``|A_im| <= 2^21`` and A_e <= 2^22, so none of these
narrowings can overflow and none saturates.

The input register at the pins captures ``s_smp_tdata`` in every cycle. The
products, the lane trees and the accumulate take separate pipeline stages.
With ``LANES`` = 4 a beat is processed as lanes 0-3 and then lanes 4-7 in
two cycles, and ``rim_seq`` raises ``s_smp_tready`` in at most one cycle
of two.

Running sum
-----------

Records are numbered i = 0, 1, ... from the first record of each window.
For each record:

* P_re(i) = sum of rec_re(m) over m = i-71 .. i (29-bit signed), P_im alike
* E(i) = sum of rec_e(m) over m = i-71 .. i (27-bit unsigned)

where a record with m < 0 counts as zero whatever the history holds. The
update is P(i) = P(i-1) + rec(i) - rec(i-72), with rec(i-72) read from the
history macro at address (i-72) mod 128 in the cycle in which rec(i) is
written at address i mod 128. The unit emits M(i) = P_re(i)^2 + P_im(i)^2
(58-bit unsigned) and E(i) once per record.

Bin accumulator
---------------

In a normal window record i goes to bin offset j = i. In a long-prefix
window records 0 to 15 update the running sum only, and record i goes to
j = i - 16. Symbol s = j div 1,096 (0 to 3) and bin k = j mod 1,096. Bin k
lives in bank k mod 5 at address k div 5.

The bin word is {E_acc[23:0], M_acc[39:0]}. For each binned record:

* m = rhe(M, 18) and e = rhe(E, 7)
* in the first window of a run and s = 0: M_acc = m, E_acc = e
* otherwise: M_acc = min(M_acc + m, 2^40 - 1), E_acc = min(E_acc + e, 2^24 - 1)

A written field that equals its limit sets the run's saturated flag. The shifts are
chosen so that a full-scale input saturates both fields within about 15
slots, while an input of 30 rms per antenna stays below both limits over
256 slots. Each update
takes a read, a data cycle, an add and a write, at most 4 cycles, and
successive records are 8 cycles apart and go to different banks.

Ramp accumulator
----------------

For a counted symbol with index s (0 to 7) and PRB p with power P:

* p' = rhe(P, 8)
* in the first counted symbol of a run: S0[p] = p', S1[p] = s p'
* otherwise: S0[p] = min(S0[p] + p', 2^32 - 1), S1[p] = min(S1[p] + s p', 2^32 - 1)

Even PRBs live in the even macro and odd PRBs in the odd macro, at address
p div 2. The word is {S1[31:0], S0[31:0]}. A free-running phase bit gives
read cycles and write cycles in turn. ``s_prb_tready`` can be high only in
the cycle before a read cycle, so a beat's read falls in a read cycle and
its write in a later write cycle, and no macro is asked to read and write
in one cycle whatever the gaps in the stream. The odd macro is read but not
written for beat 136, and the ignored upper word of that beat cannot set
the saturated flag.

Evaluation
----------

Evaluation starts when both shares of a run are in and the accumulation
pipelines have been empty for three cycles. It takes 2,420 cycles from the
start to the report load, whatever the data: the bin search reads bin k in
cycle 1 + 2k, the PRB sums and the fit division overlap it, and the
whole-symbol choice (eight divisions) and the distance follow.

Peak search. Bins k = 0 to 1,095 are read in order, one every two cycles.
Bin 0 is the first best. Bin k replaces the best when
M_acc(k) E_acc(best) > M_acc(best) E_acc(k), with 64-bit products, so the
metric is M_acc / E_acc and a tie keeps the lower index. The comparator has
two multipliers. The products are registered before the comparison, which
is why a bin takes two cycles. Words at address 219 of banks 1 to 4 (bins
1,096 to 1,099) are never read.

The sample part of the delay is samples = (k_peak - 71) mod 1,096, because
the running sum at bin k covers offsets k-71 to k.

Power fit. PRB words p = 0 to 272 are read (137 even and 136 odd) and
summed: T0 = sum S0[p] and T1 = sum S1[p], 41 bits each. For an
interference power that covers the first L = w + f symbols (w whole, f
fractional), S0 and S1 give

  F = (2 T1 + T0) / T0 = w + h(w, f),  h(w, f) = f (w + 1) / (w + f)

so F lies in [w, w + 1). The unit computes F in unsigned Q4.11 with one
sequential divider, F = min(floor((2 T1 + T0) 2^11 / T0), 2^15 - 1), and
F = 0 when T0 = 0. Because T1 <= 7 T0, F < 15 x 2^11 and the limit is never
reached. The fit assumes that the PRB powers are interference above the
receiver's noise estimate: a constant floor over all eight symbols moves F
toward 4.

Whole symbols. The bins give f = samples / 1,096 exactly, so the whole
symbols are chosen as the w that is consistent with both. For w = 0 to 7
the divider forms C(w) = w 2^11 + h_w, with
h_w = floor(samples (w + 1) 2^11 / (w 1,096 + samples)) and h_w = 0 when
both terms of the denominator are 0. The whole symbols are the w with the
least ``|F - C(w)|``, the lower w on a tie. A fit that is a little low or high
near a symbol boundary therefore cannot move the delay by a symbol.

Delay and distance. delay = w 1,096 + samples (14 bits) and
distance = rhe(delay x 639,558, 16) metres (17 bits), where
639,558 / 2^16 is c / 30.72 MHz (c = 299,792,458 m/s) within 1.2 ppm, so
the distance is within 1 m of delay x c / 30.72 MHz.

Detection. detected = 1 when T0 > 0, T0 >= POWER_THRESHOLD, and
M_acc(peak) 2^8 >= METRIC_THRESHOLD E_acc(peak). The metric M_acc / E_acc
grows with the interference power (about 1,100 for the cases of the
verification plan), so METRIC_THRESHOLD is a 32-bit Q24.8 value. The
product is formed by the comparator's first multiplier after the search.

Report. ``peak_metric`` = min(rhe(M_acc(peak), 8), 2^32 - 1) and
``peak_energy`` = E_acc(peak). ``saturated`` is 1 when any bin or ramp sum
of the run reached its limit. ``protocol_error`` is 1 when a framing error
was seen since the previous report, and is cleared when the report is
loaded.

The report register resets to 0, so REPORT0 to REPORT3 read 0 before the
first report. ``m_rpt_tlast`` equals ``m_rpt_tvalid``. A stop whose
command cycle comes 3 or more cycles before the load cycle abandons the
evaluation and loads no report; a stop with a later command cycle leaves
the report on the stream, counted (interface, Stop at a report and
Requests that meet). A saturation seen in the cycle of an opening or a
restart belongs to the run before it, and one of a record or PRB beat still
in the pipelines then may set the flag of the run after it.

Pipelines
---------

Each unit is pipelined for 888.9 ps at the slow corner. Latencies are in
``clk`` cycles.

.. list-table:: Correlation bank
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input register at the pins, loaded in every cycle
   * - 2
     - the eight 8 x 8 products of each lane, registered
   * - 3
     - per-lane sums and the first tree level (pairs of lanes)
   * - 4
     - the rest of both trees
   * - 5
     - the one-cycle antenna accumulate (23-bit add and select)
   * - 6
     - the record register with the narrowing

A record leaves the bank 5 cycles after its sample's last beat sits in the
input register (6 at ``LANES`` = 4).

.. list-table:: Running sum
   :header-rows: 1

   * - Cycle
     - Work
   * - r
     - history write at i mod 128, read at (i - 72) mod 128, record registered
   * - r + 1
     - new record minus the old one (zero until 72 records are in)
   * - r + 2
     - P and E updated, restarted by ``window_first``
   * - r + 3
     - magnitudes of P_re and P_im
   * - r + 4 to r + 6
     - squares from 8-bit digit products, rows and the final sum M

The sum leaves 7 cycles after the record.

.. list-table:: Bin accumulator (one record in flight)
   :header-rows: 1

   * - Cycle
     - Work
   * - C0
     - read of bank ``bank`` at ``row``; m and e narrowed and registered
   * - C1
     - the bank's word selected into the data register
   * - C2
     - both fields added and saturated, or written through for ``bin_first``
   * - C3
     - write-back to the same row, ``window_written``
   * - C4
     - ``saturated`` pulse

.. list-table:: Ramp accumulator (beat in the input register in read cycle R)
   :header-rows: 1

   * - Cycle
     - Work
   * - R (read)
     - both macros read at ``prb_beat``; p' = rhe(P, 8) registered
   * - R + 1 (write)
     - both words captured; s p' formed
   * - R + 2 (read)
     - adds with saturation, or write-through for ``prb_first``
   * - R + 3 (write)
     - write-back (odd macro not written for beat 136)
   * - R + 4
     - ``saturated`` pulse

The read ports of both accumulators answer 3 cycles after the request: the
index register, the macro read, the data register.

.. list-table:: Evaluator (cycle 0 is ``eval_start``)
   :header-rows: 1

   * - Cycles
     - Work
   * - 1 + 2k
     - read of bin k; its word is registered, then both 40 x 24-bit products
       are formed in one stage and compared in the next
   * - 1 to 279
     - PRB words read one a cycle and summed (each 41-bit sum in two
       registered halves)
   * - 280 to about 387
     - the fit division, one quotient bit every two cycles
   * - 2,198 to 2,414
     - samples, then the eight whole-symbol candidates at 27 cycles each
   * - 2,415 to 2,420
     - delay, distance in three stages, detection, report load

Run state
---------

``rim_seq`` holds the run state: STOPPED, OPEN_WAIT (started, a report
still on the stream), ACCUMULATE, EVALUATE and REPORT_WAIT. Each stream has
its own receive state within ACCUMULATE:

* sample stream: WAIT_FIRST, ACTIVE, DONE
* PRB stream: WAIT_BOUNDARY, WAIT_ZERO, ACTIVE, DONE

The readies are registered, so each is computed a cycle ahead from the
beats still due: ready rises only while at least one more beat than can
already be in flight belongs to the share. The block never accepts a beat
of the next run.

Clocks and reset
----------------

``clk`` and ``axil_clk`` are two ports from the SoC's clock controller,
synchronous and edge-aligned at the pins. Every path between them is an
ordinary timed path: the command and memory-read requests cross as toggles
that are held until acknowledged, and configuration and status cross as
static registers. There are no synchronizers.

``rst_n`` is registered at the pin on ``clk``. That register drives the
core-clock reset register, which drives the AXI4-Lite reset register on
``axil_clk``. No flop has an asynchronous reset, because no ASAP7 scan
flop has one. Control registers reset. Datapath registers do not.

Clock gates (``rim_cg``) sit in front of every register bank with an
enable. ``scan_en`` drives each gate's test enable. A gate in front of a
register that resets is enabled by its enable OR the domain's reset, so
the reset reaches it.

Unit interfaces
---------------

Signals between units are named as below. A "tag" travels with each
sample record through the correlation bank, the running sum and the bin
accumulator, unchanged (``rim_pkg::smp_tag_t``).

.. list-table:: Sample tag
   :header-rows: 1

   * - Field
     - Description
   * - ``window_first``
     - the record is record 0 of its window (running sum restarts)
   * - ``window_last``
     - the record is the last record of its window
   * - ``bin_en``
     - the record updates a bin (0 for the first 16 records of a
       long-prefix window)
   * - ``bin_first``
     - write instead of add (first window of the run, symbol 0)
   * - ``bank``
     - k mod 5
   * - ``row``
     - k div 5

``rim_seq`` to ``rim_corr``, aligned with the sample input register:
``smp_take`` (the beat in the input register is processed), ``smp_beat0``
(it is the first beat of its sample), ``smp_beat7`` (it is the last beat
of its sample) and ``smp_tag`` (valid with ``smp_beat7``).

``rim_corr`` to ``rim_rsum``: ``rec_valid``, ``rec_data[63:0]``,
``rec_tag``. ``rim_rsum`` to ``rim_bins``: ``sum_valid``, ``sum_m[57:0]``,
``sum_e[26:0]``, ``sum_tag``. Each of the three reports ``busy`` while any
record is inside it.

``rim_seq`` to ``rim_ramp``, aligned with the PRB input register:
``prb_take``, ``prb_beat[7:0]`` (0 to 136), ``prb_symbol[2:0]``,
``prb_first`` (first counted symbol of the run), and ``prb_phase`` (1 in
read cycles). ``rim_ramp`` reports ``busy``.

``rim_bins`` and ``rim_ramp`` each have a read port used by ``rim_peak``
during evaluation and by ``rim_ctrl`` while stopped: ``rd_req`` and
``rd_index`` (bin k or PRB p), answered by ``rd_valid`` and
``rd_data[63:0]`` exactly ``BIN_READ_LATENCY`` or ``RAMP_READ_LATENCY``
cycles later. A read is requested only while the unit is not busy.

Floorplan
---------

The outline is sized from the synthesized netlist with every register
counted as a scan flop: 4,222 um2 of standard cells and 5,197 um2 of
memories (seven 16.72 x 42.0 um single-port macros and one 8.36 x 33.6 um
two-port macro) at 54% of the core give a core of 162.6 x 107.2 um, 2.16 um
inside a 166.9 x 111.5 um die of aspect 3:2. The generator
(``flow/floorplan.py``) derives every coordinate from these figures and
from the macros' LEF sizes, so a new netlist moves the outline with it
until the outline is frozen.

The data flow runs from west to east:

* The sample-pair pins take the south half of the west edge, bit 0
  southmost, and the correlation bank is placed behind them. The PRB pins
  take the north half of the west edge.
* The seven single-port macros stand along the north edge in face-to-face
  pairs: the ramp pair at the north-west above the PRB pins, then two bin
  pairs. Each pair shares an 8 um pin channel (2 um halo and 2 um of room
  for hold buffers on each side), because every pin of these macros is on
  one edge and needs a few hold buffers at FF. Three pairs fit west of the
  keep-out. The fifth bin macro stands below the keep-out.
* The history macro sits at the centre in x, below the north row, with its
  pins facing west toward the correlation bank's output.
* The report stream, ``irq`` and AXI4-Lite take the south edge east of the
  clock pins, which sit at its middle with ``rst_n`` and the scan ports.
* The 25 x 25 um keep-out at the north-east corner has a hard placement
  blockage, no rows and a routing blockage on M1 to M4, rails included.

The grid has M1 and M2 rails, M5 and M6 straps (with M5 straps over the
memories), an M7 mesh and M8 and M9 straps of 1.6 um at a 10 um pitch. The
M9 straps are the block's supply pins and are placed so that every bump of
the assumed 40 um bump map sits between a VDD and a VSS strap.

Clocking
--------

Both clock trees start at their pins in the middle of the south edge. Their
trunks run on M5 to M7 with the router's double-spacing rule. The memories'
clock pins are taken off the tree while it is built and hung on the
register tree after it, each through a buffer beside the memory. A memory
input needs 50 ps of hold, so each memory's buffer is tapped at the tree
level that leaves the least hold violation in the block while the memory's
inputs keep 30 ps of setup at that point. The hold repair that follows
takes some of that setup back. The ``axil_clk`` tree is balanced to the
mean insertion delay of the ``clk`` tree, so the paths between the clocks
need only ordinary hold repair. The registers on port paths arrive within
30 ps of their clock's mean. The hold buffers that the repair after
placement puts in against ideal clocks are taken out once the tree exists,
and hold is repaired against the tree.

Scan
----

Every register is a scan flop, on one of 16 chains whose ports sit on the
south edge. Chains differ in length by at most one flop. After the first
global placement the flops are stitched by location, in 16 strips of equal
count from west to east. Once the clock tree is built the chains are
stitched again leaf net by leaf net, so that consecutive flops share their
clock path and their shift paths need no hold buffers. The leaf nets fill
the strips from west to east, those of ``clk`` before those of
``axil_clk``, and a chain runs north through the west half of its strip
and back south through the east half. The ASAP7 scan flop has an inverting
output, so a chain of odd length ends in an inverter and every chain
passes its input unchanged. The ``axil_clk`` flops come last: chain 15
holds only them and chain 14 starts with the rest, so the chains cross
between the clocks once inside chain 14 and at ``scan_in[14]``,
``scan_in[15]`` and ``scan_out[15]``. These crossings are timed with the
clock-pin skew in their hold uncertainty.

Release 1.2
-----------

Release 1.2 adds STATUS.DETECTED and bit 3 of IRQ_ENABLE (interface,
sections Interrupt and Register map). The change is made as an ECO on the
signed-off 1.1 layout, and what this section describes holds from release
1.2 on. The 1.1 RTL stays in ``rtl/``, and the change is kept as a patch
in ``eco/rtl.patch``.

* ``status`` in ``rim_ctrl`` (``clk``) grows to 4 bits. Bit 3 is set by
  ``report_load & report_detected``, where ``report_detected`` is bit
  ``RPT_DETECTED`` (29) of ``m_rpt_tdata``.
* ``report_load`` is registered from the report register's load enable,
  so it is high one cycle after the load is enabled, the first cycle in
  which the register holds the new report. The detected bit is stable
  while ``report_load`` is high.
* The W1C command carries bit 3 of the write data, which the AXI4-Lite
  write data register already holds, and clears bit 3 as it clears bits
  2:0. A set in the cycle of the clear wins.
* ``irq_enable`` in ``rim_axil`` (``axil_clk``) grows to 4 bits, and the
  read data of STATUS and IRQ_ENABLE gain bit 3.
* ``irq`` is the OR of ``status & irq_enable``, registered on ``clk``, as
  before.

The change adds two registers, ``u_ctrl.status[3]`` on ``clk`` and
``u_axil.irq_enable[3]`` on ``axil_clk``. The two clocks are synchronous,
so the new paths between them are ordinary timed paths like those of bits
2:0, nothing new crosses asynchronously and no synchronizer is added.

Both new flops are scan flops, and each joins a 284-flop chain of its own
clock: chain 13 for ``clk`` and chain 15 for ``axil_clk`` in the 1.1 chain
record. These two chains become 285 flops long, so each gets an inverting
end driver in place of its buffer. The 16 chains are then 14 of 285 flops
and 2 of 284, and every chain still passes its input unchanged.

Release 1.3
-----------

Release 1.3 adds a 1.2 GHz grade of the macro for SoCs whose baseband
clock runs at that rate. The 1.125 GHz macro of releases 1.1 and 1.2 stays
as it is, and an SoC takes either grade in the same slot. The grade has
its own constraints (``constraints/rim_1200_func.sdc``), flow settings
(``flow/g1200.mk``), design description and sign-off configuration
(``signoff/rim_1200.toml``). What the grade adds to the flow scripts that
both grades use is off unless the grade's settings turn it on, because
the 1.1 layout and the 1.2 ECO layout must still rebuild byte for byte.

Function
~~~~~~~~

The grade's function is that of release 1.2, cycle for cycle. It is the
same RTL (the frozen RTL with ``eco/rtl.patch``), synthesized by the same
script with the grade's constraints and laid out anew from synthesis on.
No pipeline stage is added, so every latency in cycles, the throughput (a
window of 35,072 beats in at most 35,136 cycles) and the interface are
those of release 1.2, and the release 1.2 testbench applies unchanged.

Clocks and ports
~~~~~~~~~~~~~~~~

* ``clk`` has a period of 833.3 ps (1.2 GHz). Setup is met at SS, 0.63 V,
  100 C with 5% OCV, and hold at FF.
* ``axil_clk`` has a period of 1,666.6 ps (600 MHz). It is divided by two
  from ``clk`` and synchronous to it.
* Uncertainty is 27 ps for setup and 8 ps for hold, and scan shift runs at
  200 MHz, as at 1.125 GHz.

``axil_clk`` is exactly twice ``clk``, so every second ``clk`` edge meets
an ``axil_clk`` edge and the paths between the clocks are timed as at
1.125 GHz. A period of 1,666.7 ps would let the edges drift 0.1 ps a cycle
apart and leave those paths a window of 0.1 ps (design review, G3).

The port budgets keep their values in picoseconds, because the delays of
the neighbouring blocks do not shrink with the macro's clock: 450 ps for the
sample-pair stream, 350 ps for the PRB power stream, 400 ps for the report
stream and ``irq``, and 800 ps for AXI4-Lite against ``axil_clk``. ``rst_n``
and the scan ports keep 400 ps.

Footprint and power
~~~~~~~~~~~~~~~~~~~

The grade keeps the 1.125 GHz footprint. The die of 166.914 x 111.51 um,
the core, the keep-out, the pin sites and their order along each edge, and
the M9 straps with the bump map behind them are taken from the 1.125 GHz
floorplan (Floorplan) and not derived again. The 1.125 GHz generator sizes
the outline from the netlist, so a grade netlist only a little larger would
add a site column, take the die past its 18,613 um2 limit and move
``clk``, the south-edge pins and the straps (design review, G1).

Only the memory sites are generated, by ``flow/floorplan_grade.py`` with
the rules of ``flow/floorplan.py``. In the unchanged core these rules put
the memories where 1.1 has them. Moving a memory moves no pin. The
generator stops if a memory would stand in front of a pin site, or if the
netlist's ports differ from the footprint's pins. The utilization is not a
sizing input here, since it follows from the grade's netlist in the fixed
core. The grade's sign-off configuration holds ports, pins, pin order and
outline to the 1.1 final layout.

The power grid is that of the 1.125 GHz macro, with the same M9 straps
and so the same bump map. The static IR drop limit stays at 3% per rail.
The memories' assumed power scales with the clock from 2 and 3 mW to
2.14 mW for each single-port macro and 3.2 mW for the two-port macro.

Memory clock taps
~~~~~~~~~~~~~~~~~

The trees are built as in Clocking above, with two changes to the choice
of the memories' taps:

* A tap must leave the memory's inputs 45 ps of setup at the tree, not
  30 ps. The hold buffers and wires that follow the tree take some of it,
  and at 833.3 ps a floor of 30 ps left the bin banks' address inputs
  short after global routing.
* A level is taken only if every port register of ``clk`` stays within
  20 ps of the registers' mean latency. A tap high in the tree loads a net
  that can also clock port registers and so moves them away from the mean.

The 1.125 GHz flow keeps the 30 ps floor and has no bound on the port
registers. In both grades the port registers must arrive within 30 ps of
their clock's mean.

The repair after placement can leave inverters and buffers that drive
nothing. In the grade the clock-tree stage removes them before the taps
are chosen, repeatedly until none is left, since removing one can leave
the buffer before it without a load. The 1.125 GHz flow leaves them in
place.

Scan chains
~~~~~~~~~~~

The grade has the 4,558 scan flops of release 1.2 in 16 chains that differ
by at most one flop. The chains are stitched anew in the grade's own
layout by the rules of Scan above, and are not taken from the 1.2 chain
record. Since 4,558 is 16 x 284 + 14, the first 14 chains take one flop
more, so chains 0 to 13 hold 285 flops and chains 14 and 15 hold 284. In
release 1.2 the chains of 284 flops are 12 and 14, so the grade's test
patterns must come from its own chain record.

Vt mix
~~~~~~

Closure uses LVT and SLVT cells from synthesis on, and RVT cells only
after routing, as at 1.125 GHz. On the routed, timing-closed database the
Vt recovery (``flow/vt_recovery.tcl``, the 1.125 GHz flow's script) brings
the standard cells to at most 32% SLVT and at least 30% RVT, with setup
and hold still met. Fill, tap and decap cells are not counted. TT leakage
is reported before and after the recovery.

The grade's measured figures (timing, Vt mix, leakage) are kept in the run
record (The 1.2 GHz grade).

Release 1.4
-----------

Release 1.4 adds a derivative of the 1.125 GHz macro for SoCs that place
it in a column, in a slot of aspect 2:3, longer north-south. Its function,
clocks and limits are those of release 1.2. Only the outline differs, and
with it the floorplan, the power grid, the placement, the clock tree and
the routing. The 1.125 GHz macro (release 1.2) and the 1.2 GHz grade
(release 1.3) keep the 3:2 outline of Floorplan above. The 2:3 outline
below is the derivative's own target and no other layout's (design review,
P1).

The derivative has its own flow settings (``flow/portrait.mk``),
floorplan script (``flow/floorplan_portrait.py``), floorplan targets
(``flow/portrait_targets.toml``) and sign-off configuration
(``signoff/rim_portrait.toml``), and runs the flow in a work tree of its
own (``build/portrait``). What it adds to the scripts that every layout
reads is off unless its settings turn it on, because the 1.1, 1.2 and 1.3
final DEFs must still rebuild byte for byte (design review, P3).

Function
~~~~~~~~

The derivative's function is that of release 1.2, cycle for cycle. It is
the RTL of the 1.2 GHz grade (the frozen RTL with ``eco/rtl.patch``),
synthesized by the same script with the 1.125 GHz constraints
(``constraints/rim_func.sdc``) and laid out anew. The clocks, the
uncertainty, the port budgets, scan shift, the reset length, the
throughput and the interface are those of release 1.2, and the release 1.2
testbench applies unchanged.

Outline and boundary
~~~~~~~~~~~~~~~~~~~~

The outline is the 1.125 GHz core turned by a quarter turn, inside the
same 2.16 um margin, so the scan netlist and the memories stay at 54% of
the core.

* The core's width is the 1.x core's height, 107.19 um, which is exactly
  1,985 sites of 0.054 um.
* The core's height would be the 1.x core's width, 162.594 um, which is
  602.2 rows of 0.27 um. It is snapped down to 602 rows (162.54 um).
  Rounding up, as the 1.125 GHz generator does on its free side, would
  give 603 rows and a die of 18,636.7 um2, over the 18,613 um2 limit
  (design review, P4).
* The die is therefore 111.51 x 166.86 um (18,606.6 um2). The core runs
  from 2.16 to 109.35 um east and from 2.16 to 164.70 um north.

The rest of the boundary is as in 1.x:

* the 25 x 25 um keep-out at the north-east corner (86.51 to 111.51 um
  east, 141.86 to 166.86 um north), with no cells, no rows and a routing
  blockage on M1 to M4;
* both input streams on the west edge (M4), ``s_smp_*`` on its southern
  part and ``s_prb_*`` above it;
* the report stream, ``irq``, AXI4-Lite, the clocks, ``rst_n`` and the scan
  ports on the south edge (M5);
* M1 to M7 for signals, M8 and M9 for power.

The order of the pins along each edge is that of the 1.1 layout, so the
SoC's buses keep their bit order. The sign-off configuration holds the
ports and the pin order to the 1.1 final layout. The pin positions and the
outline differ by design.

Floorplan
~~~~~~~~~

The samples enter on the long west edge, so the correlation bank fills the
south-west behind its pins, with its lanes in rows. The history macro
sits near the centre with its pins facing west, toward the bank's output.
The single-port macros (16.72 x 42.0 um) keep the 2 um halo and the 8 um
pin channel between facing macros of Floorplan above. Two macros back to
back stand 4 um apart, the width of their two halos. They are placed as
follows:

* The north edge west of the keep-out offers 82.35 um inside the core and
  the keep-out's halo. The ramp pair, face to face at the north-west corner
  above the PRB pins, and one bin bank back to back with it take 64.2 um
  (three macros, a pin channel, a back gap and the bank's halo). Two
  face-to-face pairs would take 86.88 um. Bin bank 0 therefore joins the
  ramp pair alone, with its pins facing east toward the bin logic.
* Bin banks 1, 2 and 3 stand in a column at the east edge below the
  keep-out, from the core's south edge up, with their pins facing west.
  Three macros of 42 um with 4 um between them take 134 um of the 137.7 um
  between the core's south edge and the keep-out's halo. A column that
  stopped above the reach of the south-edge pins (halo and pin channel,
  10 um) would have only 125.7 um.
* Bin bank 4 faces the middle bank of the column across the pin channel.
  Facing the bottom bank, it would stand in front of the south-edge pins,
  which would then end at 64.9 um and need a pitch of 0.186 um for 246
  pins. Facing the top bank, it would stand 3.53 um from the pins of bank 0
  on the north edge, where a pin channel needs 8 um. The floorplan script
  stops on both (``--fourth-bank bottom`` and ``--fourth-bank top``).
* The bin logic sits west of the column, between it and bank 0, and the
  peak search south of it near the report pins. The AXI4-Lite registers
  are placed near their pins.

No memory may stand in front of a pin site, so the south-edge pins end
west of the column's halo, which begins at 90.61 um. The pins keep the 1.1
order along each edge:

* West edge: the 261 ``s_smp_*`` pins from 3.31 to 82.28 um north, bit 0
  southmost, and the 71 ``s_prb_*`` pins from 84.69 to 120.33 um, below
  the ramp pair's halo.
* South edge: ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``axil_clk``
  and ``scan_out`` from 3.16 um at the 1.x pitch of 0.432 um, so that
  ``clk``, the nineteenth pin from the west, lands at 10.94 um. ``irq``,
  the report stream and AXI4-Lite follow from 19.29 to 89.47 um at about
  0.286 um (0.293 um in 1.x).

The floorplan script stops if the south-edge pins would need a pitch
below 0.25 um, if two macros stand closer than their channel or gap, or
if the ports differ from the 1.1 pins.

The floorplan and scan check takes the derivative's targets from
``flow/portrait_targets.toml``: the 2:3 aspect, ``clk`` at 10.94 um within
1 um and the clock group within 15 um of it, the ramp pair in its corner,
bank 0 back to back with it, the column, the fourth bank, and the
south-edge pins ending before the column. The supply feed points come from
the derivative's sign-off configuration. Without a targets file the check
applies the 1.x rules, unchanged.

Power
~~~~~

The grid is the 1.x grid, built by the same script over the new outline:
M1 and M2 rails, M5 and M6 straps, an M7 mesh, and M8 and M9 straps of
1.6 um at a 10 um pitch. The M9 straps, which are the supply pins, run
north-south. VSS straps stand at 8.255 + 10k um from the die's west edge
(k = 0 to 10) and VDD straps at 13.255 + 10k um (k = 0 to 9).

The assumed bump map is the 1.x checkerboard of 16 um pads at a 40 um
pitch, laid out again over the new die. Its 2 x 4 pads are centred at
35.755 and 75.755 um east and at 23.43, 63.43, 103.43 and 143.43 um
north, with VDD where the column and row indices add up to an even number.
Each pad lies midway between a VDD and a VSS strap, so two straps of each
net cross it. With three feed points on each strap, every net has 24 feed
points, all clear of the keep-out.

The clock is 1.x's, so the memories' assumed power is too (2 mW for each
single-port macro, 3 mW for the two-port macro), and the static IR drop
limit stays 3% per rail. The derivative keeps the 1.x strap pitches on M5
and M6.

Memory clock taps
~~~~~~~~~~~~~~~~~

Each memory's clock pin is hung on the register tree through a buffer,
as in Clocking above. The derivative chooses the level with these
settings (``flow/portrait.mk``):

* The memory's inputs keep 45 ps of setup at the tree
  (``RIM_TAP_SETUP_FLOOR``), as in the 1.2 GHz grade.
* The stream port registers of ``clk`` stay within 22 ps of the mean
  (``RIM_TAP_PORT_GAP``). The untapped tree already put them 19.4 ps from
  the mean, so the grade's 20 ps left no level for bin bank 4.
* No register of ``clk`` moves by more than 10 ps from its latency without
  the tap (``RIM_TAP_REGISTER_SHIFT``). A register leaf stays a candidate
  under this bound. When no level meets all three rules, the stage stops
  instead of taking the level with the most setup (design review, P2).
* For each trial the buffer moves to the cell of the tapped net nearest
  the memory (``RIM_TAP_BUFFER_AT_NET``), so the tapped net carries a
  short stub and the buffer drives the wire to the memory. With the buffer
  beside bin bank 0 on the north edge, 89 um from its leaf's nearest
  register, every level moved registers by 12 to 130 ps.

The floor and both bounds were set from the derivative's first trees (run
record, The portrait derivative). Without these settings the 1.1 and 1.3
flows choose their taps as before.

Clock tree
~~~~~~~~~~

The clock pins sit near the west end of the south edge, so the path from
``clk`` to the centre of the core is about 130 um long. It is common to
every register, and the port budgets count from the mean arrival at the
registers, so it takes nothing from them. Otherwise the trees are built as
in Clocking above: trunks on M5 to M7, the ``axil_clk`` tree balanced to
the mean of the ``clk`` tree, and the port registers within 30 ps of their
clock's mean.

Inverters and buffers that a repair leaves without load are removed at the
tree, as in the grade, and again after the repair that follows global
routing (``RIM_DROP_UNLOADED``, and ``flow/post_grt.tcl`` as the flow's
``POST_GLOBAL_ROUTE_TCL``).

Scan chains
~~~~~~~~~~~

The 4,558 scan flops of release 1.2 form 16 chains, stitched anew in the
derivative's layout by the rules of Scan above. Chains 0 to 13 hold 285
flops and chains 14 and 15 hold 284, and the order of the flops is the
derivative's own, so its test patterns come from its own chain record.

Timing
~~~~~~

The period, the uncertainty and the port budgets are 1.x's. What changes
is wire length. One ``bank_addr`` drives all five bin banks, whose address
pins span about 150 um in the derivative against about 109 um in 1.x. The
memory stages were therefore read first at the derivative's first
placement, in the development run at commit 6dfefdb (SS, ideal clocks,
placement parasitics):

* bin bank address and enable inputs 48.0 ps (bank 0's enable) to
  111.5 ps, against 37 to 75 ps at the 1.0 placement;
* the history read 49.5 ps (1.0: 45.2 ps);
* the worst logic stages in ``u_peak`` (``best_metric`` to
  ``product_best``, 22.2 ps) and ``u_corr`` (25.5 to 28.4 ps), so that
  setup was +22.2 ps.

The measured figures of each run are kept in the run record (The
portrait derivative).

Vt mix
~~~~~~

The Vt recovery of the 1.125 GHz flow brings the routed, timing-closed
layout to at most 32% SLVT and at least 30% RVT, with setup and hold still
met, and TT leakage is reported before and after it. In the derivative a
batch of swaps that adds a slew violation is taken back too
(``RIM_VT_SLEW_GUARD``). The first recovery moved five hold buffers on
long wires to RVT and broke the 320 ps slew limit in sign-off's electrical
check.

Release 1.5
-----------

A change that comes after a base tape-out is made in metal, so that the
base masks are kept. None of the layouts of releases 1.1 to 1.4 has spare
cells, so none of them can take such a change. Release 1.5 therefore adds
two layouts of the 1.125 GHz macro:

* ``rim_spare``, a base revision with groups of spare cells, built from
  release 1.2's RTL and synthesis in a work tree of its own
  (``build/spare``, flow variant ``spare``, settings ``flow/spare.mk``);
* ``rim_eco2``, a metal-only ECO on the signed-off ``rim_spare`` layout
  that adds CTRL.SINGLE (flow variant ``eco2`` in the same work tree).

Both sign-off configurations include the locked 1.125 GHz limits
unchanged. The layouts of releases 1.1 to 1.4 stay as released. The spare
base's hooks are named in its own settings (``flow/spare.mk``), and
``PLACE_INPUTS`` and ``CTS_INPUTS``, which the other layouts leave empty,
add them to its place and tree stamps. One change sits in a script that
the other layouts read too. The removal of unloaded buffers now skips
dont_touch cells, so that the spare inverters and buffers stay. The 1.1
tree stage rebuilt with it gave a byte-identical DEF, and the releases
check compares the 1.1 to 1.4 final DEFs in every release run.

Function
~~~~~~~~

From release 1.5, CTRL bit 1 SINGLE stops the block at the load of each
report while it is 1 (interface, Stop at a report). The change is kept as
patches in ``eco/single/`` (bench, RTL and the design description of the
patched copy), applied after release 1.2's patches to a copy under
``build/single``. The patched copy synthesizes to 4,559 registers, one
more than release 1.2.

* ``single`` is a register in ``rim_ctrl`` on ``clk``, reset to 0. It is
  loaded with ``cmd_single``, bit 1 of the AXI4-Lite write data register,
  under ``command_pending & cmd_ctrl``, the enable of every CTRL command
  in its command cycle. A write that starts, stops or does neither writes
  SINGLE alike.
* ``single`` has no clock gate, unlike the other registers with an enable
  (Clocks and reset). A spare flop sits on an ungated leaf of the tree, so
  the ECO can build only a plain register with a feedback multiplexer, and
  the RTL is written to match.
* The read data of CTRL in ``rim_axil`` becomes ``{30'd0, single,
  running}``. ``single`` reaches ``axil_clk`` as a static register, like
  STATUS, over an ordinary timed path between the synchronous clocks.
* In ``rim_seq`` the stop condition of the run state becomes
  ``cmd_stop | (report_load & single)``. It sends ``run_state`` to STOPPED
  and suppresses the opening of the next run, exactly as a stop command
  does. ``report_load`` is high in the load cycle, the first cycle in
  which ``m_rpt_tvalid`` is high with the report (Release 1.2), so the run
  state is STOPPED from the next cycle, together with the set of
  STATUS.REPORT_DONE and the increment of RUN_COUNT.
* Both shares of the run are in at the load, so both readies are low
  already, and the stopped state keeps them low. A framing error, a stop
  command and an abandoned evaluation load no report, so SINGLE does not
  act on them. A reset clears ``single`` with the other control
  registers.

Where a CTRL write, a stop or a reset meets the load, the interface states
the outcome (interface, Requests that meet). In RTL terms each follows
from two facts. ``single`` is written at the end of the command cycle, so
the load sees the value that SINGLE held before a write whose command
cycle is the load cycle. The stop at the load shares one next-state term
with ``cmd_stop``, so a stop command and a stop at the load in the same
cycle give one stop, and a reset in that cycle overrides both. A write of
SINGLE = 0 during a run whose command cycle comes before the load cycle
therefore lets that run open the next one, as in release 1.2.

Counted from the rise of ``m_rpt_tvalid`` with the report to the rise of
``s_axil_rvalid``, a read of CTRL or STATUS answered 4 or more ``clk``
cycles after the load returns RUN = 0 and RUNNING = 0, and one answered 3
or fewer cycles after it returns 1 in both. With SINGLE = 0 every latency
in cycles is that of release 1.2.

Spare cells
~~~~~~~~~~~

The spare base keeps the 1.125 GHz footprint, as the 1.2 GHz grade does
(Release 1.3): the die, the core, the keep-out, the pin sites and the M9
straps come from the 1.1 floorplan, and the memory sites are generated by
the same rules, which put them where 1.1 has them. The sign-off holds
ports, pins, pin order and outline to the 1.1 final layout, so an SoC
takes the base in 1.2's slot with the same LEF.

``flow/spares.tcl`` inserts the groups after global placement and before
the scan stitch. It measures the free rows, sets the grid from them and
finds every object by query:

* Free rows are the rows outside each memory's 2 um halo, the 8 um pin
  channel in front of each memory's pin edge, and the placement
  blockages, the keep-out among them. The footprint has 9,118 um2 of
  them.
* One group per 250 um2 of free rows gives at most 36 groups. The grid
  starts at a pitch of 15.81 um (the square root of 250 um2). A grid
  point whose site is taken moves to the nearest free site within a
  quarter pitch, or is left out, and the pitch widens by one site until
  the grid holds no more than 36 groups. This ends at 16.783 um, with 34
  groups placed and 20 grid points left out.

The pitch follows from the distance between logic and its nearest group.
On a square grid no point lies farther than half the diagonal from a
group's centre, 11.2 um at 15.81 um, so the cells of a patch stand close
to the cones that they join and each x1 spare drives a short wire. In the
SINGLE ECO no spare stood more than 17.5 um from its cone. At one group of
1.793 um2 in 250 um2 the spares take 0.72% of the free rows, and the 34
groups hold 68 flops and 408 gates, against 13 cells for SINGLE. The count
is therefore set by the distance, not by the size of a patch.

.. list-table:: Spare groups of the base (placed layout, development run)
   :header-rows: 1

   * - Figure
     - Value
   * - Free rows outside memory halos, pin channels and the keep-out
     - 9,118 um2
   * - Groups, at one per 250 um2
     - 34 at a pitch of 16.783 um, nearest two 12.7 um apart
   * - Cells
     - 476, 14 a group
   * - Spare flops
     - 68, of which 63 on ``clk`` and 5 on ``axil_clk``
   * - Area
     - 61.0 um2, 1.37% of the placed standard-cell area (1.30% of the
       final 4,706.8 um2)

A group is two rows of abutted cells, 3.510 x 0.540 um and 1.793 um2.
The kinds and counts come from the two changes of this kind. SINGLE,
written in spare types (Metal-only ECO), takes one flop, four inverters,
five NAND2, one NOR2, one AOI22 and one OAI22. Release 1.2's change, so
written, would take two flops, one on each clock, in the control unit and
in the AXI4-Lite slave, each with a feedback multiplexer, set and clear
terms, a read-data term and an AND-OR term into ``irq``. Each kind serves
a part of such a change:

.. list-table:: One spare group (RVT)
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
     - Serves
   * - ``SDFHx1``
     - 2
     - 1.350
     - a new register, on either clock, as a scan flop in the chains
   * - ``INVx1``
     - 2
     - 0.162
     - the true output of a flop (the scan flop has QN only), polarity,
       and inverter pairs as delay
   * - ``NAND2x1``
     - 2
     - 0.324
     - AND terms: write enables, address decodes, the stop term
   * - ``NOR2x1``
     - 2
     - 0.324
     - OR terms and a register's synchronous reset
   * - ``AOI22x1``
     - 1
     - 0.540
     - the feedback multiplexer of a register with an enable
   * - ``OAI22x1``
     - 1
     - 0.540
     - the AND-OR of a read-data bit
   * - ``XOR2x1``
     - 1
     - 0.648
     - a toggle or a compare, since the commands cross the clocks as
       toggles
   * - ``BUFx2``
     - 1
     - 0.270
     - delay or a longer wire (the kit's smallest buffer)
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 0.162
     - a constant for a patch, and the low net that ties every spare
       input

The first row holds a flop, the low tie, an inverter, a NAND2, a NOR2,
the AOI22 and the buffer (3.132 um). The second holds the other flop, the
high tie, an inverter, a NAND2, a NOR2, the OAI22 and the XOR2 (3.510 um).
Two ``SDFHx1`` take 0.729 um2, two fifths of the group.

Every spare is RVT (``RIM_SPARE_VT``). A change in metal cannot alter a
spare's Vt later, and an unused spare only leaks, so the spares take the
flavour with the least leakage, which also counts toward the 30% RVT
floor. The gates that a patch takes sit on control paths with hundreds of
ps of setup slack, and a slower cell adds hold margin at FF.

Groups whose centre lies over the middle of the control unit's cells
(four groups) or of the AXI4-Lite slave's (one group) hold one flop on
each clock. Every other flop is on ``clk``. A new register of either
domain of those units thus finds a spare flop on its own clock within a
group's reach.

Distance from logic to the nearest group's centre, over the standard
cells outside the memories' halos and pin channels:

.. list-table::
   :header-rows: 1

   * - Layout
     - 95% of the cells within
     - 99% within
     - Farthest cell
   * - Placed
     - 10.2 um
     - not taken
     - 17.9 um, port buffers at the south-east corner
   * - Final
     - 10.1 um
     - 11.5 um
     - 42.6 um, a hold buffer of the repair after global routing
   * - Bound of the spare check
     - 11.2 um
     - 15.1 um
     - reported, not bounded

The 95% bound is half the diagonal of the 15.81 um grid. The 99% bound
adds a quarter pitch, the most by which a grid point may move. The
farthest cell of the final layout stands in the 5.4 um of rows between
bin bank 3's halo and the keep-out, where no group fits, so the check
reports it without a bound.

Spare flops in the chains and the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop has its D pin tied low. Its clock pin is connected to the
net of its clock port before the tree is built, ahead of every clock gate,
so the tree builder takes it as a sink of an ungated leaf. Its scan enable
is the nearest scan-enable net that ``scan_en`` reaches through an even
number of inversions. The scan stitch that follows takes the spare flops
into the chains like every other flop, and the chains are ordered again
after the tree, as in Scan above. The base has 4,626 flops, so chains 0
and 1 hold 290 flops and chains 2 to 15 hold 289. A flop that an ECO uses
stays on its chain and stays scanned.

The memories' clock taps use the derivative's bounds
(``RIM_TAP_REGISTER_SHIFT`` = 10 ps, ``RIM_TAP_BUFFER_AT_NET``, Release
1.4). Under the 1.125 GHz rule alone, bin banks 2 to 4 took their clock
from the net that also clocks the gates of ``u_peak``'s sum registers, 53
registers then arrived about 25 ps after the mean, and the extracted skew
of ``clk`` at SS was 35.1 ps. With the bounds it is 15.4 ps, with the
port registers within 5.4 ps of the mean (run record of the spare-cell
base).

Keeping the spares
~~~~~~~~~~~~~~~~~~

No step after the insertion moves, resizes, swaps or removes a spare:

.. list-table::
   :header-rows: 1

   * - Step
     - What keeps the spares
   * - Insertion after global placement
     - every spare FIRM; every gate and tie dont_touch from here on
   * - Repair after placement
     - dont_touch gates are not resized or rebuffered; the resizer's
       warnings on the 34 low ties, each loaded by 23 spare inputs, are
       left as they are
   * - Detailed placement
     - FIRM cells are not moved
   * - Clock tree
     - the spare flops stay free of dont_touch, because the tree builder
       cannot connect the clock of a dont_touch sink and the chain order
       rewires their scan inputs; ``flow/spare_post_cts.tcl`` sets
       dont_touch on all 68 once the tree and the chains are done
   * - Removal of unloaded buffers
     - skips dont_touch cells, since a spare inverter or buffer drives
       nothing by design
   * - Hold repair, routing
     - dont_touch and FIRM cells are not changed
   * - Vt recovery
     - skips dont_touch cells and registers
   * - Fill
     - fills empty sites only

``scripts/check_spares.py`` holds the placed and the final layout to the
insertion's record (``build/spare/spares.tsv``): the group count against
the free rows, the mix and area of each group, the spacing and the
distance from logic, sites outside the halos, pin channels and keep-out,
each spare at its recorded site, master and orientation, gate inputs and
flop D pins tied and gate outputs open, each flop on a free leaf of its
recorded clock and on ``scan_en``, both clocks over the control unit and
the AXI4-Lite slave, and every spare flop on a chain.

The checks that could count spares as faults need no entry. Their outputs
are open and their inputs tied to their group's tie cells, which the
sign-off's structure check does not count, and the sign-off's
equivalence holds ``scan_en`` at 0, where the output of a spare flop,
which feeds only the scan input of its chain neighbour, is read by
nothing.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO starts from the signed-off ``rim_spare`` final database. Its
function is release 1.2 with the ``eco/single/`` RTL patch, and only
connections and signal wiring change.

The change is a difference patch (``eco/single/spare_patch.txt``), not a
copy of whole cones (design review of release 1.5, S1). The RTL stops the
run at the load in every state, as a stop command does, so the next-state
functions change at 15 register inputs: the run state, both readies, the
sample and PRB receive states, ``smp_in_window``, ``saturated``, the
configuration clock gate's enable, bit 1 of the read data and the new
register. The cone script of release 1.2's ECO would copy the whole fan-in
of each, 270 gates, which would take more than 20 of the 34 groups and
leave the old cones in place, since no cell may be removed. The patch
instead inserts a few gates at the changed inputs, written in spare types
only:

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Connections
   * - SINGLE
     - ``SDFH`` (the register), ``INV`` (its true output), ``NAND2`` and
       ``INV`` (the CTRL write enable), ``AOI22`` (the feedback
       multiplexer), ``NOR2`` (the reset)
     - the spare flop's D moves from its tie to the ``NOR2``
   * - Run stop
     - ``NAND2`` (``report_load & single``), ``INV``, ``NAND2`` (the OR
       with the stop command and the reset)
     - five next-state pins of the sequencer move onto the new OR. The
       start and the abort of the evaluation keep the plain stop command,
       as in the RTL.
   * - CTRL read data
     - ``NAND2`` (the CTRL word decode), ``NAND2`` (SINGLE outside a
       memory read and reset), ``INV``, ``OAI22`` (the OR into bit 1)
     - the D of ``s_axil_rdata[1]`` moves onto the ``OAI22``

That is 12 gates and one flop. The patch's budget is 15 cells, the 13
above and one inverter pair as delay on one path.
``scripts/eco_difference.py`` stops before the solver when a patch exceeds
its budget, names a type that is no spare type, or leaves a gate output
unread.

The proof builds the base netlist with the patch applied and proves every
register input that the patch reaches, and the spare flop's clock, equal
to the same input of the patched RTL's synthesis, with the cone script's
solver (z3). The spare flop takes the name of the synthesized SINGLE
register for the proof, so that the two outputs pair. Every other
register input and output must keep its function. Inputs of equal
structure need no proof, and restructured ones are simulated for 4,096
random cycles and, where the cone is small enough, proved. A patched
input that differs or stays undecided stops the ECO, and so does any
other input that differs. The flop's clock is taken from the patched
netlist, and a register that is not clocked straight from a clock port
through buffers cannot take a spare flop.

``flow/spare_assign.tcl`` then assigns each patch cell to a spare:

* A gate spare is free while its inputs are tied and its output drives
  nothing, a flop while its D is tied. A flop's type includes its clock,
  traced in the routed database back to its port through buffers and
  inverters (design review of release 1.5, S2).
* Each patch cell is placed at the mean of the base pins and patch cells
  that it shares a net with. The flop goes first, then the gates in the
  patch's order, each to the nearest free spare of its type.
* The reach is two pitches, 33.48 um, with the pitch taken as the median
  distance between neighbouring groups (16.74 um). Every point lies within
  one pitch of a group, and a group holds at most two spares of a kind,
  so a cone that needs a third reaches the next ring of groups. With no
  free spare of the right type within reach, the stage stops and names
  the cell.

``flow/spare_eco.tcl`` opens an incremental global route, gives each
used gate an output net, connects the spares' inputs and the moved pins
(lifting dont_touch for each edit only), destroys the wires of every
touched net and routes them again incrementally. It stops on a routing
violation or an antenna, since only a new diode would repair one, and on
any cell added, removed, moved, resized or swapped, fill included. The
result is extracted and timed at SS and FF in both modes. An endpoint that
fails sends the patch's spares on its path out of the next choice, for up
to three choices. When the failing paths pass through none of the patch's
spares, or the third choice fails too, the stage stops and says so. A
spare inverter pair as delay goes into the patch, within the budget, and
is proved again. The stage never adds a cell.

.. list-table:: The ECO in development, on the base's first layout
   :header-rows: 1

   * - Figure
     - Value
   * - Spare cells used, budget
     - 13 (12 gates and a flop), 15
   * - Groups used
     - ``g06``, ``g07``, ``g15``, ``g22``
   * - SINGLE's flop
     - ``spare_g07_sdfh0`` on ``clk``, in a group whose other flop,
       ``spare_g07_sdfh1``, is on ``axil_clk``
   * - Distance of the spares from their cones
     - 103.3 um in all, at most 17.5 um
   * - Patched inputs proved, other inputs
     - 15 proved equal; of 10,134 others, 3,443 restructured, 3,332
       proved equal, 111 equal in random cycles only, 0 differ
   * - Pins rewired, nets rerouted
     - 31, 28
   * - Layers changed
     - M1 to M7 and V1 to V6; nothing on M8, M9, V7 or V8
   * - Setup at SS and hold at FF, func, against the base
     - +14.267 ps and +8.117 ps (+14.266 ps and +8.113 ps)
   * - Patched endpoints, setup at SS
     - ``s_axil_rdata[1]`` 420.8 ps (base 506.1 ps), SINGLE's D 389.2 ps,
       ``run_state[0]`` 71.9 ps (74.5 ps)

These figures come from the ECO on the base's first layout, before the
base's change of memory taps, with the same spare record. The release run
makes the ECO again on the base that it signs off (run record of the
metal-only ECO).

The 111 inputs that were equal in random cycles only are the restructured
products of ``u_peak``, as in release 1.2, and the sign-off's own proof
of the ECO netlist covers them. The used spare flop keeps its base name
in the layout, because the sign-off's proof pairs renamed registers by
itself, as it did in a development sign-off of the ECO layout.

The ECO's sign-off configuration (``signoff/rim_eco2.toml``) holds the
layout to the ``rim_spare`` final DEF. Its [frozen] table keeps the base
layers (the same cells in the same places, fill included), the clock
tree, the ports, pins, pin order and outline, and the wires and vias of
M8, M9, V7 and V8, and lists no exception. Its goals were set from the
patch before the layout was edited: no cell added, removed, moved or
resized, and at most 37 nets rerouted (the 12 gates' nets, the 11 base
nets that the patch reads or moves pins off, the flop's output and one
tie net for each of the 13 spares). ``scripts/def_layers.py`` compares the
two DEFs layer by layer and lists the changed layers and the rerouted
nets.

After the ECO, 463 spare cells are left, among them 67 flops (62 on
``clk`` and 5 on ``axil_clk``).

Sign-off lanes
~~~~~~~~~~~~~~

``make signoff`` builds and signs off eight configurations: ``rim``,
``rim_eco1``, ``rim_1200``, ``rim_portrait``, ``rim_spare``, ``rim_eco2``,
``rim_1rw`` and, from release 1.7, ``rim_lp``. The release runs took
70 min with two configurations, 2 h 11 min with three and 3 h 0 min with
four, one sign-off at a time. Each configuration adds 48 to 62 min, most
of it the proof against the RTL, so eight in sequence would take about
6 h 30 min (design review of release 1.5, S5).

After the 1.1 layout, ``scripts/signoff_lanes.sh`` runs three lanes side
by side, each at ``THREADS`` threads. The layout lane builds the other
seven layouts one at a time, and two sign-off lanes take them as they
come. Each sign-off starts when its layout is built. A layout that fails
stops the layouts after it and the sign-offs that wait for them, and a
lane goes on after a failed sign-off. The lanes are set by variables of
``make signoff`` (``SIGNOFF_LAYOUTS``, ``SIGNOFF_LANE_ONE`` and
``SIGNOFF_LANE_TWO``), in which an entry ``LAYOUT:TARGET`` waits for that
layout. The layout and sign-off targets of release 1.7's low-power
revision are named by ``SIGNOFF_LP_LAYOUT`` (``lp-final``) and
``SIGNOFF_LP_SIGNOFF`` (``lp-signoff``).

The plan is checked before the 1.1 layout is built. Every target must
have a make rule, every layout that a sign-off waits for must be built by
the layout lane, and no target may be named twice. A plan that fails
stops ``make signoff`` at once instead of hours into the run.
``make signoff-lanes`` prints the order after the same check, and
``make signoff-lanes-fault`` must see the check fail on a sign-off with no
rule, on a layout that the lane does not build, on a target named twice
and on a missing thread count.

We set the lanes from the release 1.6 run, which at six threads, with two
sign-off lanes and no other run on the machine, took 2 h 56 min 30 s (run
record, Sign-off of the routed layout, Release 1.6). The 1.1 layout took
3 min. The layout lane ended 33 min after the lanes started, and the
lanes took 173 min. Each layout's time below is that of its marker in the
lanes' folder:

.. list-table:: Release 1.6 run, minutes
   :header-rows: 1

   * - Configuration
     - Layout ready
     - Sign-off
   * - ``rim``
     - before the lanes
     - 28
   * - ``rim_1200``
     - 4
     - 54
   * - ``rim_spare``
     - 9
     - 52
   * - ``rim_eco2``
     - 16
     - 55
   * - ``rim_eco1``
     - 23
     - 45
   * - ``rim_portrait``
     - 28
     - 46
   * - ``rim_1rw``
     - 33
     - 43

The low-power revision is release 1.5's design with spare cells and gated
memory clocks, so we expect its sign-off to take about as long as the
spare base's, about 50 min. Its layout is estimated at 35 to 45 min. It is built last, so that a
failure of the newest layout stops no other, and is ready 68 to 78 min
after the lanes start. Added to the end of the second lane, it would end
that lane at about 206 min, against 173 for the first. We move the
metal-only ECO to the first lane and the 1.2 ECO to the second instead.
Neither waits for a sign-off. The 1.2 ECO takes the 1.1 extraction, run
alone in a folder of its own, and the metal-only ECO needs only the spare
base's final database and is timed on its own extraction. The expected
end of each run, in minutes from the start of the lanes:

.. list-table::
   :header-rows: 1

   * - Lane
     - Runs, in order, with their expected end
   * - Layouts
     - the 1.2 GHz grade (4), the spare base (9), the metal-only ECO (16),
       the 1.2 ECO (23), the portrait derivative (28), the derivative with
       single-port memories (33), the low-power revision (78)
   * - Sign-off one
     - ``rim`` (29), ``rim_spare`` (81), ``rim_eco2`` (136),
       ``rim_portrait`` (183)
   * - Sign-off two
     - ``rim_1200`` (58), ``rim_eco1`` (103), ``rim_1rw`` (146),
       ``rim_lp`` (196)

With the 1.1 layout before the lanes and ``make releases-check`` after
them, the run should take about 3 h 20 min, and about 3 h 30 min if the
revision's sign-off takes 60 min. Its sign-off starts at about 146 min,
so a layout of twice the estimate would still delay nothing. CI does not
run beside a release run, since in release 1.2 the proof against the RTL
failed when CI ran beside a sign-off.

We keep two sign-off lanes. The release 1.6 run tried three sign-off lanes
of four threads first. Each sign-off then took longer than in release 1.5
(``rim`` 41 min against 29, ``rim_spare`` 73 against 51, ``rim_eco2`` 70
against 60), so the run gained little, and the grade's proof against the
RTL, which ran beside the layout lane and a views run, fell back to a
reading that cannot pair the registers of two-dimensional arrays and
failed. With two lanes the machine carries three runs of six threads
while the layout lane is busy, as in the first 33 min of the release 1.6
run, in which every check passed. The revision's layout keeps that load
for up to 45 min longer, until about 78 min, so the grade's sign-off now
runs beside the layout lane for its whole length, where in release 1.6 it
did for its first 29 min.

The release 1.7 run measured the lanes again (run record, Sign-off of the
routed layout, Release 1.7). It took 2 h 27 min 1 s, with nothing else on
the machine. Each layout was built in 2 to 5 min, so the layout lane,
with the revision's layout last, ended 23 min after the lanes started and
not at 78 as estimated. Every sign-off took less than in release 1.6,
and the revision's 21 min, less than half the estimate:

.. list-table:: Release 1.7 run, minutes from the start of the lanes
   :header-rows: 1

   * - Lane
     - Runs, in order, with their end
   * - Layouts
     - the 1.2 GHz grade (2), the spare base (6), the metal-only ECO (10),
       the 1.2 ECO (15), the portrait derivative (18), the derivative with
       single-port memories (21), the low-power revision (23)
   * - Sign-off one
     - ``rim`` (18), ``rim_spare`` (58), ``rim_eco2`` (102),
       ``rim_portrait`` (145)
   * - Sign-off two
     - ``rim_1200`` (40), ``rim_eco1`` (81), ``rim_1rw`` (121),
       ``rim_lp`` (143)

The two lanes ended 2 min apart, and every proof against the RTL passed,
the grade's beside the layout lane. The lanes stay as they are.

Release 1.6
-----------

A second SoC takes its memories from another compiler, whose set has only
single-port macros in this block's sizes. Release 1.6 is a derivative of
the 1.125 GHz macro, ``rim_1rw``, built with thirteen ``fakeram7_128x64``
macros (16.72 x 21.6 um, one port: ``ce_in``, ``we_in``, ``addr_in[6:0]``,
``wd_in[63:0]``, ``rd_out[63:0]``, all signal pins on the west edge on M4,
218 ps clock-to-output and 50 ps setup in its one typical view). The
released layouts of releases 1.1 to 1.5 stay as they are.

The derivative's RTL is kept in ``derivative/1rw/``: a patch
(``rtl.patch``) applied after release 1.2's and release 1.5's RTL patches,
and the new memory wrapper ``rim_sram_sp128x64`` in ``rtl/``. make builds
the patched copy under ``build/1rw/src`` and synthesizes it with the
frozen design's script. The two-port and 256-word wrappers of 1.x are not
in the derivative's file list.

Function
~~~~~~~~

The function is that of release 1.5, that is release 1.2 with CTRL.SINGLE,
here written in the RTL. The register map, the report and every latency at
the ports in ``clk`` and ``axil_clk`` cycles are those of release 1.5, so
the release 1.5 testbench and the reference model apply unchanged. BIN k
and RAMP p keep their addresses, and no bank, row or memory schedule can be
seen by software.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Use
     - Mapping
     - Words used
   * - ``u_rsum.u_hist``
     - history of the last 128 records
     - record i at address i mod 128, as in 1.x
     - 128
   * - ``u_bins.u_bank[0..8]``
     - 1,096 bins
     - bin k in bank k mod 9 at address k div 9
     - 122 in banks 0 to 6, 121 in banks 7 and 8
   * - ``u_ramp.u_bank[0..2]``
     - 273 PRB words
     - PRB p in bank p mod 3 at address p div 3
     - 91 in each

Each wrapper instance ``u_sram`` (``u_hist`` for the history) holds the
macro as ``u_macro``. A macro does one access in a cycle with ``ce_in``
high: a write of ``wd_in`` with ``we_in`` high, a read otherwise. The read
word is on ``rd_out`` in the next cycle only. The sample tag's ``bank``
field is now k mod 9 (4 bits) and ``row`` is k div 9 (7 bits), so the tag
keeps its width.

Every macro enable and write enable comes from a register that resets, or
from logic of such registers. An unknown ``ce_in``, or ``ce_in`` high with
an unknown ``we_in`` or address, would spoil the whole memory (design
review of release 1.6, D5). Each bank's enable register also opens its own
clock gate, so an enable that is high falls in the next cycle unless a new
access asks for it. Each unit asserts that its enables are known in every
cycle after the reset has reached them, and the four-state reset check
evaluates those assertions.

No cycle asks a macro for a read and a write. The schedules below state,
for each macro, the cycles in which it reads and writes, counted from the
accepted beats of the two streams. They hold whatever the gaps in either
stream, at every ``LANES`` from 4 to 8, in long-prefix windows, and across
a start, a stop, a framing error or a reset in the middle of a run, for two
reasons that do not depend on the data:

* A sample's record is formed from eight accepted beats, so the last beats
  of two records are at least eight accepted beats apart. A restart sets
  the beat count to 0, so a record after it still needs eight beats of its
  own. At most one beat is accepted in a cycle, and the correlation bank's
  latency is fixed (5 cycles, 6 at ``LANES`` = 4), so records reach the
  running sum at least 8 cycles apart (16 at ``LANES`` = 4).
* A PRB beat is accepted only when it sits in the input register in a cycle
  with the phase bit high (Ramp accumulator), and the phase bit toggles in
  every cycle from reset on, whatever the stream does.

The argument holds for any ``LANES`` from 4 to 8, since it counts beats and
not lanes. The correlation bank itself is built for 4 or 8 lanes only, as
in 1.x, so only those two can be synthesized and simulated.

The read ports of both accumulators are used only while every accumulation
pipeline is empty, as in 1.x: the evaluation starts after three empty
cycles, and a register read waits until the block has been idle for
``BIN_READ_LATENCY`` + 1 cycles.

History
~~~~~~~

In 1.x the history read record i-72 in the cycle that wrote record i. Here
the read moves to a cycle of its own. Record i arrives in cycle r and is
written at i mod 128. In cycle r + 1 the macro reads address
(i + 1 - 72) mod 128, the record that the next record removes from the sum,
and in cycle r + 2 that word is captured in the old-record register. The
next record arrives no earlier than r + 8 and takes its old record from
that register in its own cycle r' + 1, exactly where 1.x used the macro's
read data. The arithmetic and the output of every record are therefore
those of 1.x, and the sum still leaves 7 cycles after the record.

Writes fall in the cycles r of the records and reads in the cycles r + 1,
and records are at least 8 cycles apart, so a read never meets a write.
When the next record is the first of a window its old record counts as
zero, and the word read for it is not used. A long-prefix window's first
16 records enter the history like every other record. No record uses a
history word before its window holds 72 records, so what the history held
before a reset or a restart does not matter.

Bins
~~~~

One record is read, added and written back within 4 cycles, as in 1.x. The
running sum raises ``next_valid`` with ``next_tag`` one cycle before
``sum_valid``, so the bank's enable and row can be registered beside the
bank in the cycle before the read:

.. list-table:: Bin accumulator (one record in flight)
   :header-rows: 1

   * - Cycle
     - Work
   * - C0 - 1
     - enable and row of bank k mod 9 registered beside the bank
   * - C0
     - read of the bank; m and e narrowed and registered
   * - C1
     - the bank's word selected from the nine into the data register
   * - C2
     - both fields added and saturated into the write register; the bank's
       enable, write enable and row registered beside it
   * - C3
     - write-back to the same row, ``window_written``
   * - C4
     - ``saturated`` pulse

A record's accesses lie in C0 and C3. The next binned record's enable is
registered no earlier than C0 + 7, after this record's write. Within a
window successive binned records go to different banks, also across a
symbol boundary (bin 1,095 in bank 6, then bin 0 in bank 0). After a
restart or at the start of a run the first record may find the bank of the
last one, which does not matter, because the last update has ended by
then. Records of a long-prefix window's first 16 samples have ``bin_en`` =
0 and touch no bank. One write register drives the write data of all nine
banks. It is loaded a cycle before the write and feeds macro pins only, so
it has the whole cycle for the wire to the banks.

The peak search keeps the released schedule (Evaluation): bin k is
requested in cycle 1 + 2k, in ascending k, and bank and row are counted
beside k in ``rim_peak``, so no division lies on that path. A request in
cycle q registers the bank's enable in q, the bank reads in q + 1, the
nine-way selection is registered into the data register in q + 2, and
``rd_valid`` rises in q + 3, three cycles after the request as in 1.x. The
comparator takes the word from its own word register in the next cycle.
The selection is therefore registered twice before the multipliers, the
comparisons and the tie rule are those of 1.x, and no bin can be compared
before the best includes the bin before it (design review of release 1.6,
D3). Addresses 121 of banks 7 and 8 and 122 to 127 of every bank are never
read or written.

Ramp
~~~~

A beat m carries PRBs 2m and 2m + 1, which always lie in two different
banks of the three, so 1.x's fixed-parity schedule carries over with the
third bank idle in that beat. With m = 3a + b:

.. list-table:: Banks and rows of beat m = 3a + b
   :header-rows: 1

   * - b
     - PRB 2m
     - PRB 2m + 1
     - Idle bank
   * - 0
     - bank 0, row 2a
     - bank 1, row 2a
     - 2
   * - 1
     - bank 2, row 2a
     - bank 0, row 2a + 1
     - 1
   * - 2
     - bank 1, row 2a + 1
     - bank 2, row 2a + 1
     - 0

Beat 136 has b = 1. Its PRB 273, which does not exist, would be bank 0,
row 91, which is neither read nor written.

The bank requests of a beat are known only when the beat is accepted, so
the reads move one cycle later than in 1.x and the writes with them. With
the beat taken in cycle R (phase high):

.. list-table:: Ramp accumulator (beat taken in cycle R)
   :header-rows: 1

   * - Cycle
     - Work
   * - R (phase high)
     - p' = rhe(P, 8) registered; the two banks' enables and rows
       registered beside them
   * - R + 1 (low)
     - both banks read
   * - R + 2 (high)
     - both words selected from the three into the data registers; s p'
       formed; p' and the rows carried with the words
   * - R + 3 (low)
     - adds with saturation, or write-through for ``prb_first``, into each
       bank's write data register beside the bank, with its enable and row;
       the saturated flag registered
   * - R + 4 (high)
     - write-back, ``saturated`` pulse

Every read of the update falls in a cycle with the phase low, and every
write in a cycle with the phase high, so no bank reads and writes in one
cycle whatever the gaps between beats. ``busy`` covers R to R + 4 and the
``saturated`` pulse comes in R + 4, both as in 1.x, so the drain before an
evaluation and every latency at the ports are unchanged. The next beat can
be taken in R + 2, so p' and the rows move on with the words into the data
registers.

The peak's PRB sums read p = 0 to 272 in ascending order, one word a
cycle, with bank and row counted beside p. Successive reads go to
different banks, so each bank reads every third cycle. The order is 1.x's,
and it could not change the result in any case: T0 and T1 are exact 41-bit
sums, because 273 words below 2^32 add to less than 2^41, so no partial
sum saturates or wraps.

Register readback
~~~~~~~~~~~~~~~~~

A read of BIN k or RAMP p holds k or p in the AXI4-Lite read address
register until it is answered. ``rim_ctrl`` divides it into bank and row in
every ``clk`` cycle: row = floor(911 k / 2^13) and bank = k - 9 row for a
bin, row = floor(171 p / 2^9) and bank = p - 3 row for a PRB, both exact
over the mapped range. The index is stable an ``axil_clk`` cycle before the
request reaches the core clock, and the read is issued to the port no
earlier than two ``clk`` cycles after the request arrives, once the
accumulation pipelines are empty. The bank and row registers have
therefore taken the divided index before the read, the division adds no
cycle, and the read latency is 1.x's. The division is timed as an ordinary
path of one ``clk`` cycle from the ``axil_clk`` address register.

Pipelines of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory paths get these registers beyond 1.x, and no latency at the
ports changes:

* the history's read word is registered as it leaves the macro;
* every bin and ramp bank has its enable, write enable and row registered
  beside it, loaded in the cycle before the access;
* every ramp bank has its write data registered beside it;
* the nine-way bin selection and the three-way ramp selection end in the
  data registers, as the five-way and two-way selections of 1.x did;
* the ramp carries p', the first flag and the rows one stage further.

The patched copy at commit b47a1a2 synthesizes as below with the frozen
design's script (``make 1rw-synth``), beside the release 1.5 copy
(``make single-synth``). Slacks are the synthesis estimate at ideal clocks
with wires from fan-out alone, before any repair. The worst paths of both
lie in the correlation bank's lane products and the comparator, which the
derivative does not change. The memory paths, which had 13 to 42 ps in
release 1.5 at this estimate, now keep about 490 ps, because the banks'
inputs come from registers beside them and the history's read word goes
straight into a register. The wires to and from the nine bin banks are read
at the first placement.

.. list-table:: Synthesis of the derivative against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Derivative
   * - Cells
     - 27,091
     - 28,226
   * - Registers
     - 4,559
     - 4,874
   * - Registers in ``u_rsum``, ``u_bins``, ``u_ramp``, ``u_peak``
     - 812, 228, 465, 926
     - 876, 302, 622, 946
   * - Standard-cell area
     - 3,898.3 um2
     - 4,076.8 um2
   * - Memory area
     - 5,091.0 um2 (eight macros)
     - 4,471.8 um2 (thirteen macros)
   * - Worst slack, any path
     - -45.5 ps
     - -51.2 ps
   * - Worst slack out of a memory
     - +13.3 ps (history read data)
     - +543.4 ps (bin read data)
   * - Worst slack into a memory
     - +41.6 ps (bin enable)
     - +489.5 ps (history address)

Unit interfaces change as follows. ``rim_rsum`` gives ``rim_bins``
``next_valid`` and ``next_tag``, a cycle ahead of ``sum_valid`` and
``sum_tag``. The read ports take ``rd_bank`` and ``rd_row`` in place of
``rd_index``: 4 and 7 bits for the bins, 2 and 7 bits for the ramp.

Footprint and floorplan
~~~~~~~~~~~~~~~~~~~~~~~

The derivative with single-port memories keeps the 1.125 GHz footprint, as
the 1.2 GHz grade and the spare base do: the die, the core, the keep-out,
the pin sites in 1.1's order and the M9 straps come from the 1.1
floorplan. Its sign-off holds ports, pins, pin order and outline to the
1.1 final layout. Only the memory sites are new. They are generated by
``flow/floorplan_1rw.py`` from 1.x's rules, and the macros are assigned
to them by the derivative's own settings, ``flow/floorplan_1rw.toml``.

The thirteen ``fakeram7_128x64`` macros are 16.72 x 21.6 um, as wide as
1.x's single-port macros and half as tall, with every signal pin on the
west edge on M4: ``rd_out`` on the lower 9.1 um, ``wd_in`` from 9.8 to
18.9 um, and the address, ``we_in``, ``ce_in`` and ``clk`` on the top
2 um. Each keeps 1.x's 2 um halo, and facing pin edges keep 1.x's 8 um
pin channel, which leaves 4 um of rows for hold buffers between the two
halos.

The sites follow the data flow, as 1.x's do:

* The north band keeps 1.x's three column pairs west of the keep-out. Each
  column is two macros deep: the top site flush with the core's north
  edge at 87.75 um, the lower one 4.05 um below it at 62.10 um, so that
  the halos of the two meet. Columns count from the west, and in each pair
  the west column's pins face east and the east column's face west.
* Two sites stand below the keep-out on the core's east edge, pins west,
  at 62.91 and 37.26 um. The top one's halo ends at the keep-out.
* The lower site of the west-most column would stand, with its halo, from
  60.10 to 85.70 um, in front of 43 of 1.1's frozen ``s_prb_*`` pin sites
  (``s_prb_tdata[21]`` at 60.16 um to ``s_prb_tdata[63]`` at 65.17 um).
  It is closed. The generator stops with that message on any plan that
  puts a macro there (``make 1rw-floorplan-fault``), and on any macro or
  halo within a pin channel of a frozen pin site.

That leaves 13 sites for 12 bank macros:

.. list-table:: Memory sites (placed at the nearest track, within 0.05 um)
   :header-rows: 1

   * - Site
     - x, y (um)
     - Pins
     - Macro
   * - north 1 top
     - 2.160, 87.750
     - east
     - ``u_ramp.u_bank[0]``
   * - north 2 top, lower
     - 26.892, 87.750 and 62.100
     - west
     - ``u_ramp.u_bank[1]``, ``u_ramp.u_bank[2]``
   * - north 3 top, lower
     - 47.628, 87.750 and 62.100
     - east
     - ``u_bins.u_bank[0]``, empty
   * - north 4 top, lower
     - 72.360, 87.750 and 62.100
     - west
     - ``u_bins.u_bank[1]``, ``u_bins.u_bank[2]``
   * - north 5 top, lower
     - 93.042, 87.750 and 62.100
     - east
     - ``u_bins.u_bank[3]``, ``u_bins.u_bank[4]``
   * - north 6 top, lower
     - 117.774, 87.750 and 62.100
     - west
     - ``u_bins.u_bank[5]``, ``u_bins.u_bank[6]``
   * - east top, lower
     - 148.014, 62.910 and 37.260
     - west
     - ``u_bins.u_bank[7]``, ``u_bins.u_bank[8]``
   * - centre
     - 75.114, 32.400
     - west
     - ``u_rsum.u_hist``

The three ramp banks take the west column pair above the PRB pins. The
nine bin banks take the other ten sites around the bin logic, which
placement puts in the rows below the band. The empty site is the lower
one of column 3, the bin site farthest from the bin logic, so the band
carries ten macros and both sites below the keep-out are used. The
history macro stands at the centre in x, a pin channel below the band,
with its pins facing west toward the correlation bank's output.

The north band's pin channels run 49.25 um from the lower halos at
60.10 um to the core's north edge, where they are closed. Behind bank 5,
the rows between its halo at 136.494 um and the keep-out at 141.914 um
form a sliver 5.42 um wide and 22.84 um tall, next to no pin. The
floorplan gives it a placement blockage and removes its rows, so that no
logic stands where no spare group reaches (Spare cells below).

The free rows, outside the memories' halos, their pin channels, the
keep-out and the blocked sliver, hold 9,091 um2, against 9,118 um2 in
the spare base. The macros take 502 um2 less than 1.x's, and the deeper
columns and their halos take about as much back. Their use:

.. list-table:: Free rows and their use (development build of the derivative)
   :header-rows: 1

   * - Stage
     - Standard cells (um2)
     - In the free rows
     - In the pin channels
   * - floorplan, scan netlist
     - 4,432
     - 48.8% of the free rows
     - none yet
   * - placed, with spares and repair
     - 4,746
     - 4,270 (47.0%)
     - 476
   * - routed
     - 4,949
     - 4,467 (49.1%)
     - 482

With taps and macros the routed layout fills 55.7% of the core (1.2:
56.8%).

The floorplan and scan check takes the derivative's targets from
``flow/1rw_targets.toml``: 1.x's outline and clock pins, the utilization
that the plan states for the footprint, twelve single-port macros, the
three top pairs facing each other on the north edge with the ramp pair
west-most, the four columns of two, bank 4 facing bank 6, and the east
site below the keep-out.

Power grid
~~~~~~~~~~

The requirements assume 2 mW for each single-port macro, and the sign-off
adds that to each memory's own Liberty power at the workload (3.16 mW for
``fakeram7_128x64``, nearly all of it the clock pin's internal energy at
the clock's rate). The thirteen memories therefore draw 67.0 mW in the
sign-off's power check, against 45.3 mW for 1.x's eight, and the north
band's ten draw 51.6 mW. The worst drop of 1.x sits at the north-west ramp
memory, at the end of the path from the nearest bump pads through the M8
and M9 straps (Release 1.4, Power), and the derivative's worst point is
the same corner's ramp bank 0. The M9 straps, the block's supply pins and
the assumed bump map stay 1.x's, since the derivative takes 1.x's slot, so
the grid is strengthened below M9 (``flow/pdn_1rw.tcl``):

* M8 straps of 2.0 um at a 6 um pitch, against 1.6 um at 10 um: 67% of the
  layer, with the M8-M9 vias that they add at every M9 strap. 2.0 um is
  M8's widest strap, and straps as long as the core need 1 um of
  spacing. M8 spreads each pad's current from the M9 straps over the pad
  to the others of its net.
* M7 straps of 0.544 um at a 2.7 um pitch over the whole core, against
  10.8 um: they carry current north-south beside the M9 straps. Signals
  keep 41% of M7 and used 9.6% of the resources at global routing.
* Over every memory and its halo, M5 straps at 1.08 um, half of 1.x's
  pitch. Each memory's current enters its thin M4 supply bars near the
  middle of the macro, and the denser straps halve the run of M4 to the
  nearest via. M7 keeps 2.7 um there, with the memories' own M6-M7 and
  M7-M8 vias.
* M1 and M2 rails and the core's M5 and M6 straps stay 1.x's.

The drop at placement
.....................

The sign-off's ``ir`` check needs the ``power`` check's workload on
extracted parasitics, and on a placed database its extraction finds no
routed net. The drop at placement is therefore estimated by the router's
own analysis (``make 1rw-ir-place``): the placed database with the grid,
fed at the sign-off's 24 bump feed points a net, every memory at its
Liberty power plus 2 mW, and the standard cells by area at the density
that the spare base's sign-off measured on its workload (7.45 mW over
4,706.8 um2). On the routed layout of run 2, given the sign-off's power
of every instance, the estimate read 22.0 mV on VDD where the sign-off
read 23.0 mV, at the same pin. The grids that were weighed, each built
again on the same placement:

.. list-table:: Static drop at run 2's placement, estimated (0.7 V supply at TT)
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - 1.x's grid
     - 30.3 (4.33%)
     - 27.2 (3.89%)
   * - planned: twice the M8 straps at 1.5 um, M7 at 2.7 um over memories
     - 23.9 (3.41%)
     - 15.7 (2.24%)
   * - M8 at 2.0 um and 6 um, M7 at 2.7 um over memories (run 2)
     - 22.2 (3.17%)
     - 14.5 (2.07%)
   * - the same, with the core's M7 at 5.4 um
     - 21.3 (3.04%)
     - 14.3 (2.04%)
   * - the same, with the core's M7 at 2.7 um
     - 19.9 (2.84%)
     - 13.8 (1.98%)
   * - run 2's, with the memories' M5 at 1.08 um and M6 at 2.7 um
     - 20.5 (2.93%)
     - 12.7 (1.81%)
   * - built: run 2's, with the core's M7 at 2.7 um and the memories' M5
       at 1.08 um
     - 18.9 (2.71%)
     - 12.7 (1.82%)
   * - built, with the memories' M6 at 2.7 um as well
     - 18.3 (2.62%)
     - 12.1 (1.73%)

The worst VDD point is ramp bank 0's supply pin at (10.52, 98.59) um on
every grid. Its neighbouring cells read about 8 mV less, so the path into
the macro counts as much as the path from the pads, which is why the
memories' own M5 straps help. M6 at 2.7 um over the memories would take
M6 tracks over the band, where global routing was tightest, for 0.6 mV.

The sign-off's ``ir`` check on the routed layouts (development, with the
workload's power of 74.9 mW, 67.0 mW of it in the memories) read:

.. list-table:: Static drop on the routed layout, sign-off
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 2: M8 at 2.0 um and 6 um, M7 at 2.7 um over memories
     - 23.0 mV (3.29%) at ``u_ramp.u_bank[0]``, fails
     - 14.6 mV (2.09%)
   * - run 3, built
     - 19.8 mV (2.83%) at ``u_ramp.u_bank[0]`` (10.52, 98.59) um
     - 13.2 mV (1.88%) at ``u_bins.u_bank[7]`` (156.37, 73.34) um

Spare cells
~~~~~~~~~~~

The derivative keeps the spare base's rules (Release 1.5, Spare cells):
the same group of 14 RVT cells (1.793 um2), spare flops in the chains on
ungated leaves of both clocks, groups on both clocks over the control unit
and the AXI4-Lite slave, and no change to a spare after its insertion. The
grid is held to a reach for every logic cell instead of to percentiles.

The reach comes from the metal-only ECO stage, which takes each patch
gate from the nearest free spare of its type within two group pitches of
the spare base, 33.5 um, measured in x plus y from the gate's place among
its pins (Release 1.5, Metal-only ECO). Each kind of region gets its own
bound:

.. list-table:: Reach from a logic cell to the nearest group's centre
   :header-rows: 1

   * - Region
     - Bound
     - Reason
   * - free rows
     - 16.75 um, half the ECO's reach
     - the ring of groups one pitch farther out is within reach too, for
       a patch that needs a third gate of one type
   * - pin channels
     - 33.5 um, the ECO's reach
     - the nearest group's spares are within reach; channels hold hold
       buffers, which a patch rarely touches
   * - slivers
     - 33.5 um
     - runs of row shorter than a pin channel (8 um) between halos,
       channels and blockages take repair buffers but hardly a group
   * - blocked sliver
     - no cell
     - the sliver behind bank 5 against the keep-out

``flow/spares.tcl`` with ``RIM_SPARE_REACH = 33.5`` (``flow/1rw.mk``) sets
the grid's pitch from the reach instead of from one group per 250 um2: on
a square grid the farthest point lies one pitch from a group, so the pitch
is the rows' bound less a row, 16.2 um, in whole sites. That gives 38
groups where the ratio gives 36. ``flow/spare_cover.tcl`` then samples
every row every ten sites and adds a cover group wherever a point lies
beyond its region's bound:

* one at the middle depth of each of the north band's three closed pin
  channels (84.51 um), whose north ends lay up to 25 um beyond their
  bound from the groups at their mouths;
* three in free rows that the grid left beyond 16.75 um, where grid points
  had no free site: below the empty site, at the north-west corner under
  ramp bank 0, and at the core's south-east corner;
* one over the middle of the control unit, where the grid put none.

In all 45 groups, 630 cells and 90 spare flops (83 on ``clk``, 7 on
``axil_clk``), 80.7 um2 or 1.63% of the routed standard-cell area. The
spare check (``scripts/check_spares.py --reach``) holds every logic cell
of the placed and final layouts to its region's bound, with no percentile.
On the final layout the 29,480 cells of the free rows lie within 16.6 um
of a group, the 3,287 cells of the pin channels within 32.5 um, the 2
cells of slivers within 25.2 um, and the blocked sliver holds none. Its
fault case (``make 1rw-spare-check-fault``) drops the channel groups, which
leaves channel cells up to 57.8 um from a group, and the grid group whose
loss leaves a free-row cell farthest, 28.9 um; both fail.

Release 1.7
-----------

The release 1.5 sign-off reads 52.74 mW at TT on the workload for the
1.125 GHz macro, 45.29 mW of it in the eight memories. 27.2 mW of that is
the nine memory clock pins: each pin's Liberty power is 1.345 pJ a rising
edge with no ``when`` condition, 3.03 mW at 1.125 GHz, charged in every
cycle whether the macro is accessed or not. Release 1.7 is a low-power
revision of the macro, ``rim_lp``, whose memory clock pins see an edge
only in a cycle with an access. The released layouts of releases 1.1 to
1.6 stay as they are.

The revision's RTL is kept in ``lp/``: a patch (``rtl.patch``) applied
after release 1.2's and release 1.5's RTL patches, the memory clock gate
wrapper ``rim_mem_cg`` and the two memory wrappers, which replace 1.x's,
in ``rtl/``. make builds the patched copy under ``build/lp/src``.

Function
~~~~~~~~

The function is that of release 1.5, cycle for cycle: the register map,
the report, the throughput and every latency at the ports in ``clk`` and
``axil_clk`` cycles. The release 1.5 testbench and the reference model
apply unchanged. Only the memories' clock pins and the cycles in which
their enable registers load differ from release 1.5.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory clock pin has a gate of its own inside the memory's wrapper:
the single-port macros' ``clk`` is gated by the macro's ``ce_in``, the
history's ``wclk`` by ``wen_in`` and its ``rclk`` by ``ren_in``. The gate
drives the macro's clock pin directly, 25 fF in both macros' Liberty. The
kit's x1 gate is too weak for that load. These are the kit's figures for
its RVT gates at SS (0.63 V, 100 C), read from its Liberty by
``scripts/icg_tables.py`` for a 40 ps edge at the gate's clock pin, at the
pin's 25 fF and at 28 fF with a short net:

.. list-table::
   :header-rows: 1

   * - Gate
     - Delay at 25 / 28 fF
     - Slew at the macro pin, 25 / 28 fF
     - Enable setup
   * - ICGx1
     - 183.6 / 202.8 ps
     - 356.6 / 398.9 ps
     - 66.7 ps
   * - ICGx2
     - 108.2 / 117.8 ps
     - 181.3 / 202.5 ps
     - 67.9 ps
   * - ICGx3
     - 85.9 / 92.3 ps
     - 123.7 / 137.9 ps
     - 66.6 ps
   * - ICGx4
     - 76.0 / 80.8 ps
     - 95.1 / 105.6 ps
     - 66.5 ps
   * - ICGx5
     - 71.8 / 75.7 ps
     - 79.6 / 88.0 ps
     - 66.5 ps

The macros' Liberty characterizes their pins up to 0.227 ns of slew. The
x1 gate leaves that range, and the x2 gate keeps only 25 ps at 28 fF. We
use ``ICGx4_ASAP7_75t_R``: it keeps the slew near 100 ps, well inside the
range, and its delay d is about 80 ps; the x5 gate saves 5 ps more for
another 0.015 um2. The gate's delay moves the macro's clock later than the
gate's clock pin. The clock tree stage taps the gate's clock pin, not the
macro's, and the gate's enable is timed at the gate against its own setup
of about 66 ps instead of the macro's 50 ps.

Enables a cycle ahead
~~~~~~~~~~~~~~~~~~~~~

A gate's enable must settle before the clock rises at the gate, d earlier
than at the macro, and against a larger setup. In release 1.5 only the
history's enables came from a register. The bin banks' ``bank_ce`` (the
record take decoded against the bank, the read port's request and the
write stage) and the ramp's ``even_ce`` and ``odd_ce`` were logic, and the
bin enables were already the tightest memory inputs. So every memory
enable is now a register in the wrapper, beside its gate, that drives both
the gate and the macro's enable pin. The unit gives the wrapper the
enable of the next cycle, built from the signals that the release 1.5
enable's registers load at the same edge:

.. list-table::
   :header-rows: 1

   * - Memory
     - Enable in release 1.5 (cycle t)
     - Enable given a cycle ahead (cycle t - 1)
   * - history, write and read
     - ``rec_valid``
     - the correlation bank's last accumulation stage (``acc_last``),
       which ``rec_valid`` registers
   * - bin bank b
     - record take with ``sum_tag.bank`` = b, or a read request at the
       port with its bank b, or the write stage with the record's bank b
     - the running sum's last stage (``square_valid``) with the tag it
       passes on, the read port's request with the bank of its index, or
       the add stage with the record's bank
   * - ramp, even and odd
     - the PRB take, a read of an even or odd word, or the write stage (the
       odd macro not for beat 136)
     - the PRB take of the next cycle, the read port's request with the
       index's parity, or the add stage (the beat register's beat for the
       odd macro)

The bins' read port now finds the bank and row of bin k in the request
cycle and registers them, where release 1.5 registered the index and
found them a cycle later. The record register holds its bank from the
take to the write, and no record is taken while a record is in the add
stage, so the write stage's bank is known a cycle early.

The PRB take of the next cycle is the take's own logic evaluated on the
values that the pin, state and counter registers load at the edge. A take
needs a PRB beat at the pin while the ready is high, and the ready is high
only while the run accumulates with the PRB share open. In such a cycle no
run opens and no evaluation can start, so the run goes on accumulating
unless it stops. The next-cycle take therefore uses the states of a cycle
without an opening run and the current run state with the stop terms,
which keeps the report stream's ready and the run state machine out of its
path.

Each unit keeps the release 1.5 enable expression for one check: an
assertion that the wrapper's enable register equals it in every cycle
after reset (``a_bank_enable_ahead``, ``a_macro_enable_ahead``,
``a_history_enable_ahead``), and the sequencer asserts that each cycle's
take equals the previous cycle's next-cycle take (``a_take_ahead``).

Read data
~~~~~~~~~

With its clock gated a macro does nothing in a cycle without an access,
so its read port keeps whatever it held, and the RTL may use ``rd_out``
only in the cycle after a read. Every use keeps to that in release 1.5
already:

* The bins' data register loads only in the cycle after a read, from the
  banks that read (``data_select`` registers the read requests).
* The ramp's data registers load in the cycle after a take, when both
  macros read, or after a port read, when the even word register takes
  the word of the macro that read. The odd word register also loads then
  and takes no valid word, but nothing uses it before the next take loads
  it again.
* The running sum takes the history's read word in the cycle after the
  record that read it (``input_valid``).

No use follows a write cycle.

Scan
~~~~

The memory gates' test enables are tied low, so ``scan_en`` does not open
them. The memories hold no scan state and no register captures a memory's
read word in shift, since every scan flop takes its chain's input then. In
shift the enable registers carry chain data, so the macros see random
accesses and their contents are lost, which nothing reads. A forced gate
would clock all nine pins in every shift cycle. The enable registers reset
like every other control register, so after reset no gate's enable is
unknown.

Each wrapper asserts that with ``scan_en`` low, after reset, every rising
edge at the macro's clock pin comes with its enable high
(``a_edge_with_enable``, ``a_write_edge_with_enable``,
``a_read_edge_with_enable``). A gate left open changes no data, since the
RTL never reads a macro after an unwanted edge, so only this assertion and
the clock pins' power show it (design review of release 1.7, L3).

Power estimate
~~~~~~~~~~~~~~

At 8 lanes a record comes every 8 cycles. The history writes once and
reads once a record, 12.5% of cycles on each clock. Each of the five bin
banks takes a read and a write for a fifth of the records, about 5%, and
10% during the peak search (one bin every two cycles). Each ramp macro
takes a read and a write for each of 137 PRB beats in each of the 8
counted symbols of a window of about 35,090 cycles, about 6.2%. The
gated clock pins then take about 2.0 mW of the 27.2 mW (history 0.76,
bins 0.76 and 0.09 in the peak search, ramp 0.38), so the revision should
read about 27.5 mW at TT on the same workload, against a goal of 30 mW.

Footprint, spares and grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision keeps 1.1's die, core, keep-out, memory sites, pin sites and
pin order, its M8 and M9 straps and so its bump map
(``flow/floorplan_lp.py``, ``flow/lp.mk``). The sign-off configuration
holds ports, pins, pin order and outline to the 1.1 final layout, so the
SoC places the revision where 1.x stands, with the same LEF. The spare
groups follow the spare base's rules with the derivative's reach of each
kind of region from the ECO stage's 33.5 um, and no percentile. The
sliver between bin bank 3's halo and the keep-out, 5.42 x 22.84 um, where
the spare base's hold buffer stood 42.6 um from a group and no group
fits, is found from the macro and keep-out geometry and blocked.

Memory gates in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before global placement ``flow/lp_memory_gates.tcl`` finds each memory
clock gate by query, as the clock gate whose output drives a memory's
clock pin, and its enable register through the inverter at the register's
output. The gate takes the free site nearest the memory's clock pin on the
memory's side of the pin channel, and its enable register the free site
nearest the gate. Both are fixed, so each gated branch is one net of a few
micrometres and each enable path is the register's clock-to-output and a
short net.

The tap stage (``RIM_MEMORY_GATES``) takes each gate's clock pin off the
clock net in place of the memory's, so the memory keeps its gated net.
The tap buffer then drives the gate's clock pin, on the level that 1.x's
rule chooses: the least hold violation while the memory's inputs, and now
the gate's enable too, keep the 30 ps setup floor, with the spare base's
bounds on the registers that a tap moves. The floor of the gate's enable
is taken at the gate's clock pin against the gate's own setup.

Power and the other savings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power report by class and by memory (run record of the low-power
revision's layout) leaves the memories' assumed 17 mW and their 1.0 mW of
leakage as the largest shares, which the design does not control. The
standard cells take 7.5 mW (7.4 mW in 1.5). No further saving was made in this
release, so every figure of the report other than the memories' clock
pins is release 1.5's within the spread of a new layout.

Release 1.8
-----------

Release 1.8 repairs three faults of the RTL that every configuration built
from the release 1.5 copy shares, in the revision to integrate
(``rim_lp``) and in the derivative with single-port memories
(``rim_1rw``), and lays both out anew. The layouts of releases 1.1 to 1.5
stay as released and keep the two faults of the ports (release notes).

The repair is a patch, ``eco/reset/rtl.patch``, which make applies to the
release 1.5 copy after release 1.2's and release 1.5's patches and before
the revision's or the derivative's own, in ``build/lp/src`` and
``build/1rw/src``. ``eco/reset/bench.patch`` adds its tests to the
release 1.5 bench in the same copies (verification plan, Release 1.8).

Writes across a reset
~~~~~~~~~~~~~~~~~~~~~

Release 1.5's AXI4-Lite slave held the two halves of a write in registers
of their own and took each half in any cycle in which its ready was high,
and the readies alternated while the slave was idle. A reset between the
two handshakes cleared the half that had been taken, while the master,
which may not withdraw a valid, still owed the other. The slave took that
half after the reset as half of a new write and paired it with the other
half of the next write, so every later write landed one behind.

From release 1.8 the slave takes both halves in one cycle.
``s_axil_awready`` and ``s_axil_wready`` load the same next value:
high for one cycle when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are
high, no write is held and the AXI4-Lite domain's reset does not start at
the next edge. One flag, ``write_full``, holds the taken write until its
response has been taken. A reset therefore comes either before both
handshakes, and the master offers both halves again after it as a new
transfer, or after both, and the reset clears what the write wrote. The
valids reach the ready registers through logic without pin registers; the
paths are timed against the AXI4-Lite ports' 800 ps input budget. A write
offered on one channel waits for the other, which AXI4 allows (interface,
AXI4-Lite timing).

The slave could instead keep through the reset which half the master
still owes and drop that half when it comes. At power-up, however, the
registers hold no meaning and a reset from an unknown start cannot tell a
half that is owed from none, so such a register could drop the first write
after power-up. Taking both halves together keeps no state across a
reset.

Readies in reset
~~~~~~~~~~~~~~~~

Every ready is a register that its domain's reset register clears, so in
release 1.5 it still held, in the first cycle of the reset, the value
computed before it. ``rim_reset`` now also gives ``rst_next``, the value
that the core clock domain's reset register takes at the next edge of
``clk`` (the inverted reset pin register). The sequencer clears the next
value of ``s_smp_tready`` and ``s_prb_tready`` with it, and the AXI4-Lite
slave clears the next value of its three readies with the core clock
domain's reset register, which the AXI4-Lite domain's reset register takes
at the next edge of ``axil_clk``. Each ready is then low in every cycle of
its domain's reset, the first included.

Lanes
~~~~~

The correlation bank builds its lane operands for 8 lanes or for 4. Any
other ``LANES`` now reaches a generate branch that calls ``$fatal``, so
elaboration stops with an error in Verilator and in read_slang. The bench
build, which runs Verilator with ``-Wno-fatal``, makes that message an
error too.
