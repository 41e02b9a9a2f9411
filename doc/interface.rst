Hohoe-RIM interface
===================

Hohoe-RIM is the remote-interference delay estimator of one sector carrier.
It takes the uplink sample-pair stream and the per-PRB interference power
stream, accumulates correlation bins and power sums over a run of slots,
and sends one report per run on the report stream. This document specifies
what is seen at the ports and registers. The units behind them are in the
design specification.

Ports
-----

All ports are on the core clock ``clk`` except the AXI4-Lite slave, which is
on ``axil_clk``. Every data and valid input and every output is registered at
the pin, with the exceptions named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 562.5 MHz, rising edges aligned with every second
       rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - clk
     - synchronous reset, active low
   * - ``s_smp_tdata``
     - in
     - 256
     - clk
     - sample-pair beat, eight antenna lanes
   * - ``s_smp_tuser``
     - in
     - 2
     - clk
     - bit 0 first beat of a window, bit 1 long-prefix window (valid with bit 0)
   * - ``s_smp_tlast``
     - in
     - 1
     - clk
     - last beat of a window
   * - ``s_smp_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_smp_tready``
     - out
     - 1
     - clk
     -
   * - ``s_prb_tdata``
     - in
     - 64
     - clk
     - PRB 2b in bits 31:0, PRB 2b+1 in bits 63:32 (beat b)
   * - ``s_prb_tuser``
     - in
     - 4
     - clk
     - uplink symbol index, 0 to 13
   * - ``s_prb_tlast``
     - in
     - 1
     - clk
     - last beat of a symbol
   * - ``s_prb_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_prb_tready``
     - out
     - 1
     - clk
     -
   * - ``m_rpt_tdata``
     - out
     - 128
     - clk
     - report
   * - ``m_rpt_tlast``
     - out
     - 1
     - clk
     - always 1 while ``m_rpt_tvalid`` is 1 (one-beat packets)
   * - ``m_rpt_tvalid``
     - out
     - 1
     - clk
     -
   * - ``m_rpt_tready``
     - in
     - 1
     - clk
     - not registered: one gate level to the ``m_rpt_tvalid`` register
   * - ``irq``
     - out
     - 1
     - clk
     - level interrupt, active high
   * - ``s_axil_awaddr``
     - in
     - 16
     - axil_clk
     - byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - axil_clk
     - from release 1.8, ``s_axil_awvalid`` is not registered: logic to
       the write ready registers
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - axil_clk
     -
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - axil_clk
     - from release 1.8, ``s_axil_wvalid`` is not registered: logic to
       the write ready registers
   * - ``s_axil_bresp``, ``s_axil_bvalid``
     - out
     - 2, 1
     - axil_clk
     -
   * - ``s_axil_bready``
     - in
     - 1
     - axil_clk
     - not registered: one gate level to the ``s_axil_bvalid`` register
   * - ``s_axil_araddr``
     - in
     - 16
     - axil_clk
     - byte address, bits 1:0 ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - axil_clk
     -
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``
     - out
     - 32, 2, 1
     - axil_clk
     -
   * - ``s_axil_rready``
     - in
     - 1
     - axil_clk
     - not registered: one gate level to the ``s_axil_rvalid`` register
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable; reaches every scan-enable and clock-gate test
       enable through buffers only
   * - ``scan_in``
     - in
     - 16
     - clk
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     - clk
     - scan chain outputs, tied low in the RTL and driven by the chains
       after stitching

AXI4-Lite has no AxPROT ports. The block ignores protection.

The two clock pins must be edge-aligned within 20 ps at the macro's
boundary. This is an integration limit: the constraints add it to the setup
and hold uncertainty of every path between the two clocks.

Because every ready output is registered, a source must expect ready to be
low in any cycle. The block never accepts a transfer that it cannot hold.

Reset
-----

``rst_n`` must be held low for at least 16 ``clk`` cycles. This covers the
pin register, the reset register of the core clock domain, two ``axil_clk``
edges for the AXI4-Lite domain, and the clock-gate latches. There is one
reset input and it resets both clock domains. Control registers reset and
datapath registers and memories do not. A reset may cut the writes of the
records and PRB beats still in the accumulation pipelines, so those words
keep the old or take the new value.

``rst_n`` passes a pin register and the core clock domain's reset register,
so the core clock domain enters reset 2 ``clk`` cycles after ``rst_n``
falls, and the AXI4-Lite domain at the next rising edge of ``axil_clk``
after that. Every ready and valid output and ``irq`` are low from at most
6 ``clk`` cycles after ``rst_n`` falls until 4 ``clk`` cycles after it
rises. From release 1.8 on, each ready is low from the first cycle of its
domain's reset: ``s_smp_tready`` and ``s_prb_tready`` from the first cycle
of the core clock domain's reset, and the AXI4-Lite readies from the first
cycle of the AXI4-Lite domain's reset, so no port takes a transfer while
the logic behind it is in reset. After that the AXI4-Lite slave accepts transfers and the block is
stopped, with every register at its reset value. A transfer offered in the
first cycle after reset ends is accepted once the slave's ready rises.

A reset ends every AXI4-Lite transfer in flight when it reaches the
AXI4-Lite domain. A response that has not been taken by then is withdrawn
(its valid falls without a handshake) and never offered again, so a master
must not wait for a response across a reset of the block. A write accepted
before that point may or may not have reached its register, and the reset
then clears the register either way. A reset that reaches the slave while a
request is offered and not yet accepted leaves the request to be accepted
after reset, as a new transfer. From release 1.8 on, the slave takes both
halves of a write in one cycle (AXI4-Lite timing), so a reset never ends a
write between its AW and its W: a write whose halves have not both been
taken when the reset reaches the slave is taken after the reset, as a new
transfer, with its own address and data.

The two streams realign after reset as after a start (see Runs).

Sample-pair stream
------------------

One beat carries eight antennas. Lane ``a`` (0 to 7) is
``s_smp_tdata[32a+31:32a]`` = {Q(n+1024), I(n+1024), Q(n), I(n)}, each an
8-bit two's-complement value. The eight beats of sample ``n`` carry
antennas 0-7, 8-15, up to 56-63, in that order.

A window is four uplink symbols of 1,096 samples each (4,384 samples,
35,072 beats). A long-prefix window has 16 extra samples at its start
(4,400 samples, 35,200 beats). ``s_smp_tuser[0]`` is 1 on the first beat of
a window and 0 elsewhere, ``s_smp_tuser[1]`` is 1 on that beat for a
long-prefix window, and ``s_smp_tlast`` is 1 on the last beat only.

The block accepts one beat per cycle with ``LANES`` = 8, and one beat every
``8/LANES`` cycles otherwise. Within a run ``s_smp_tready`` stays high
until the last beat of the run's last window has been accepted, so a source
that never stalls sends a window in 35,072 consecutive cycles. With
``LANES`` = 4 a window takes 70,159 cycles from the acceptance of its first
beat to the write of its last bin, within the throughput goal of
35,136 x 8 / ``LANES`` = 70,272 cycles.

PRB power stream
----------------

A beat carries the 32-bit unsigned interference power of PRB 2b in bits
31:0 and of PRB 2b+1 in bits 63:32, where b is the beat's index within the
symbol. A symbol is 137 beats, and the upper word of beat 136 is ignored.
``s_prb_tuser`` holds the uplink symbol index (0 to 13) on every beat of
the symbol and ``s_prb_tlast`` is 1 on beat 136 only. Symbols 0 to 7 are
counted and symbols 8 to 13 are accepted and dropped.

``s_prb_tready`` is high in at most one cycle of every two, so the stream
carries at most one beat every two cycles. Within a share it is high in
every second cycle.

Report stream
-------------

One report is one beat, with ``m_rpt_tlast`` = 1. ``m_rpt_tvalid`` stays
high and ``m_rpt_tdata`` stays unchanged until the beat is taken. The block
starts no new run while a report waits, so no report is lost or
overwritten.

.. list-table:: Report fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 10:0
     - ``samples``
     - sample part of the delay, (k_peak - 71) mod 1,096
   * - 14:11
     - ``symbols``
     - whole-symbol part of the delay, 0 to 7
   * - 28:15
     - ``delay``
     - symbols x 1,096 + samples
   * - 29
     - ``detected``
     - metric and power above their thresholds
   * - 30
     - ``saturated``
     - an accumulator of the run saturated
   * - 31
     - ``protocol_error``
     - a framing error was seen since the previous report
   * - 48:32
     - ``distance``
     - delay x c / 30.72 MHz in metres, within 1 m
   * - 63:49
     - ``fit``
     - fitted delay in symbols, unsigned Q4.11
   * - 87:64
     - ``peak_energy``
     - energy field of the peak bin
   * - 95:88
     - ``run``
     - report number since reset, modulo 256 (the first report is 1)
   * - 127:96
     - ``peak_metric``
     - metric field of the peak bin, narrowed by 8 bits and saturated to
       32 bits

The formulas are in the design specification, section Evaluation.

Interrupt
---------

``irq`` is high while any bit of STATUS[3:0] is set and enabled in
IRQ_ENABLE. It is registered on ``clk`` and follows a change of either
register within 3 ``clk`` cycles. Releases 1.0 and 1.1 have no bit 3 in
either register, and ``irq`` there follows STATUS[2:0] alone.

From release 1.2 on, software that wants an interrupt only when a remote
interferer is detected sets IRQ_ENABLE to 0x8. STATUS.DETECTED is then set,
and ``irq`` rises, only for a report with ``detected`` = 1, while
STATUS.REPORT_DONE is still set by every report.

Runs
----

A run is ``acc_slots`` sample windows and 8 x ``acc_slots`` counted PRB
symbols. Writing CTRL.RUN = 1 while stopped starts the block. A run opens
as soon as the block is started and no report is waiting on the report
stream. Both readies rise within 3 ``clk`` cycles of the opening: the
command cycle of the start, or the cycle in which the waiting report is
taken. At the opening, ACC_SLOTS, METRIC_THRESHOLD and POWER_THRESHOLD are
latched for the whole run, and both streams begin to align:

* The sample stream accepts and discards beats until a beat with
  ``s_smp_tuser[0]`` = 1, which is the first beat of the run's first window.
* The PRB stream accepts and discards beats until it has taken a beat with
  ``s_prb_tlast`` = 1 (or, if the last beat that it took before the
  opening had ``s_prb_tlast`` = 1, it is aligned already). It then discards
  whole symbols, each ended by its ``s_prb_tlast`` whatever its length,
  until one whose first beat has ``s_prb_tuser`` = 0, which is the run's
  first counted symbol. After reset the stream counts as not aligned.

Each stream's ready falls after the last beat of its share of the run. When
both shares are in and the accumulation pipelines are empty, the block
evaluates the bins and PRB sums, loads the report into the report stream,
sets STATUS.REPORT_DONE and increments RUN_COUNT. When the report has been
taken, the next run opens. From release 1.5 on this holds while CTRL.SINGLE
is 0. With SINGLE = 1 the block stops itself at the load instead (see Stop
at a report). The order in which the two streams complete their shares is
free, and the report does not depend on it.

The first window of a run writes its bins and the first counted symbol of
a run writes its ramp words, instead of adding to them. No clear pass is
needed.

Framing errors
--------------

A sample beat is out of frame when ``s_smp_tlast`` is 1 on a beat that is
not the last of its window by count, when it is 0 on the last beat by
count, or when ``s_smp_tuser[0]`` is 1 on a beat that is not the first. A
PRB symbol is out of frame when ``s_prb_tlast`` is 1 on a beat other than
beat 136, or 0 on beat 136. Framing is checked only while a stream takes
its share of a run, on dropped symbols 8 to 13 within the share too. A
sample beat that carries both ``s_smp_tuser[0]`` and ``s_smp_tlast`` is
out of frame wherever it falls, also while the stream waits for the first
beat of its share, and is dropped. A beat at the first position of a later
window of the run with ``s_smp_tuser[0]`` = 0 is taken as the first beat of
a normal-prefix window. A PRB symbol index of 14 or 15 is dropped like 8 to
13.

A framing error sets STATUS.SMP_FRAME_ERR or STATUS.PRB_FRAME_ERR and
restarts the run: everything accumulated in the run is dropped and both
streams align again as at an opening. The other stream restarts with it:
its beats taken in the same cycle as the beat out of frame, and later,
belong to the restarted run. Errors of both streams in one cycle restart
the run once. The configuration latched at the opening stays. A sample beat
that is out of frame because it carries ``s_smp_tuser[0]`` = 1 is taken as
the first beat of the restarted run. The next report has
``protocol_error`` = 1.

Stop
----

Writing CTRL.RUN = 0 while running stops the block 2 ``clk`` cycles after
the write's command cycle (see Stop at a report). Both readies fall and the
run in progress is dropped. An evaluation in progress is abandoned if the
command cycle comes 3 or more cycles before the load cycle; a stop with a
later command cycle lets the report through (see Requests that meet). A
report already on the report stream stays there until taken. The beats that
the sources hold are taken after the next start, under the alignment rules
above. A framing error in the last beat taken before a stop may or may not
be flagged.

Stop at a report
----------------

From release 1.5 on, CTRL.SINGLE lets software run the block one run at a
time. With SINGLE = 0 the block behaves exactly as in release 1.2.

While SINGLE = 1, the block stops itself when it loads a run's report into
the report stream. The load cycle is the first ``clk`` cycle in which
``m_rpt_tvalid`` is high with that report. The report, STATUS.REPORT_DONE
and DETECTED, RUN_COUNT and ``irq`` behave as with SINGLE = 0. From the load
on, the block is stopped as after a write of CTRL.RUN = 0:

* Both readies stay low. Both shares of the run are in at the load, so they
  are low already.
* STATUS.RUNNING and CTRL.RUN read 0.
* No run opens when the report is taken. The beats that the sources hold
  wait for the next start.
* Memory words can be read, as after any stop.

Software starts the next run by writing CTRL.RUN = 1. The run opens at once,
or when the report has been taken if it still waits on the stream, and both
streams align as at any opening (see Runs). The write also sets SINGLE, so
the next run stops at its report only if the write keeps SINGLE = 1.

RUNNING falls together with the set of STATUS.REPORT_DONE and the increment
of RUN_COUNT for the report. Counted from the rise of ``m_rpt_tvalid`` with
the report to the rise of ``s_axil_rvalid`` with the read data:

* A read of CTRL or STATUS answered 4 or more ``clk`` cycles after the rise
  of ``m_rpt_tvalid`` returns RUN = 0 and RUNNING = 0.
* A read answered 3 or fewer cycles after it returns RUN = 1 and RUNNING = 1.
* A STATUS read that shows REPORT_DONE set by the report also shows
  RUNNING = 0.

A framing error with SINGLE = 1 restarts the run as before (see Framing
errors) and does not stop the block, because no report is loaded. A stop by
CTRL.RUN = 0 and an abandoned evaluation load no report either, so SINGLE
does not act on them. A reset clears SINGLE.

A CTRL write acts in the core clock domain in two steps, after the write
has been accepted and before its response is sent. In its command cycle RUN
is compared with RUNNING, so RUN = 1 starts the block only if it is stopped
in that cycle and RUN = 0 stops it only if it runs; SINGLE is written at
the end of that cycle. The start or stop acts one cycle after SINGLE:
RUN, RUNNING and both readies change 2 ``clk`` cycles after the command
cycle, and a CTRL read sampled in the cycle between shows the new SINGLE
with the old RUN. The value of SINGLE in the load cycle decides whether the
block stops at that load. With the command cycle 6 ``clk`` cycles before
``s_axil_bvalid`` rises, a stop lets the report through when
``s_axil_bvalid`` rises 4 or more cycles after the load cycle, and the
SINGLE of a write decides the load when ``s_axil_bvalid`` rises at most 5
cycles after it. The cases in which a write or a reset meets the load are
in Requests that meet.

Register map
------------

Addresses are byte addresses. Every register is 32 bits. Bits that the
table does not name read 0 and ignore writes. A write to a read-only
register or to an unmapped address is ignored and answered OKAY. A read of
an unmapped address returns 0 with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5249_4D0L
     - bits 3:0 hold ``LANES``
   * - 0x0004
     - CTRL
     - RW
     - 0
     - bit 0 RUN: write 1 to start, 0 to stop; reads 1 while running.
       Bit 1 SINGLE from release 1.5 on: while 1, the block stops at each
       report load (see Stop at a report)
   * - 0x0008
     - ACC_SLOTS
     - RW
     - 0
     - bits 7:0, ``acc_slots`` - 1 (1 to 256 slots)
   * - 0x000C
     - METRIC_THRESHOLD
     - RW
     - 0
     - bits 31:0, unsigned Q24.8
   * - 0x0010
     - POWER_THRESHOLD
     - RW
     - 0
     - bits 31:0
   * - 0x0014
     - STATUS
     - W1C, RO
     - 0
     - bit 0 REPORT_DONE, bit 1 SMP_FRAME_ERR, bit 2 PRB_FRAME_ERR,
       bit 3 DETECTED from release 1.2 on (W1C); bit 8 RUNNING, bit 9
       REPORT_PENDING (RO)
   * - 0x0018
     - IRQ_ENABLE
     - RW
     - 0
     - bits 3:0 from release 1.2 on (bits 2:0 before), one for each STATUS
       bit 3:0
   * - 0x001C
     - RUN_COUNT
     - RO
     - 0
     - bits 15:0, reports since reset, wrapping
   * - 0x0020
     - WINDOW_CYCLES
     - RO
     - 0
     - bits 16:0, ``clk`` cycles from the acceptance of the first beat of
       the last completed window to the write of its last bin
   * - 0x0030 to 0x003C
     - REPORT0 to REPORT3
     - RO
     - 0
     - the last report, bits 32i+31:32i in REPORTi
   * - 0x4000 + 8k
     - BIN k, low word
     - RO
     -
     - k = 0 to 1,095: M_acc[31:0]
   * - 0x4004 + 8k
     - BIN k, high word
     - RO
     -
     - {E_acc[23:0], M_acc[39:32]}
   * - 0x8000 + 8p
     - RAMP p, low word
     - RO
     -
     - p = 0 to 272: S0
   * - 0x8004 + 8p
     - RAMP p, high word
     - RO
     -
     - S1

ID reads 0x5249_4D08 with ``LANES`` = 8. Byte strobes apply to ACC_SLOTS,
METRIC_THRESHOLD, POWER_THRESHOLD and IRQ_ENABLE. A write to CTRL or
STATUS acts only if ``s_axil_wstrb[0]`` or ``s_axil_wstrb[1]`` covers the
bits written (CTRL.RUN needs strobe 0, STATUS bits 3:0 need strobe 0).
From release 1.5 on, CTRL.SINGLE needs strobe 0 too, and every CTRL write
with strobe 0 writes both RUN and SINGLE.

STATUS.DETECTED is set in the cycle in which a report with ``detected`` = 1
is loaded into the report stream, the same event that sets
STATUS.REPORT_DONE. A report with ``detected`` = 0, a stopped run and an
abandoned evaluation leave it unchanged. It is cleared by writing 1 to it,
under the same rules as bits 2:0.

Software rules from release 1.2 on:

- Write 0 to every bit of IRQ_ENABLE that software does not use. A 1.1
  driver that writes ones to the unnamed bits enables DETECTED on 1.2.
- Clear STATUS by writing back the bits that were read. A 1.1 driver that
  clears only bits 2:0 leaves DETECTED set after the first detecting report,
  and with DETECTED enabled ``irq`` then stays high.

Software rules from release 1.5 on, in addition:

- Write 0 to every bit that the register map does not name, in every
  register. Later releases may give such a bit a meaning, as release 1.5
  does with CTRL bit 1.
- CTRL bit 1 (SINGLE) is a change that software sees. Bits 31:1 of CTRL
  ignore writes before release 1.5. A 1.2 driver that writes
  CTRL = 0xFFFF_FFFF sets SINGLE on 1.5, so the block stops at its first
  report, both readies stay low and both sources stall, because that driver
  never writes RUN = 1 again.
- With SINGLE = 1, start the next run only after the previous report's
  REPORT_DONE has been seen, by ``irq`` or by a STATUS read. A write of
  RUN = 1 that reaches the core clock domain while the block still runs does
  nothing (see Requests that meet).

Writes to ACC_SLOTS and the thresholds take effect at the next opening of a
run. Writing CTRL.RUN = 1 while running, or 0 while stopped, does nothing.
From release 1.5 on, such a write still writes SINGLE.
The write response to CTRL and STATUS is sent only after the command has
taken effect in the core clock domain, so a read issued after the response
sees its result.

Memory words (BIN and RAMP) are read while the block is stopped. A read of
a memory word while the block is running returns 0 with SLVERR. While
stopped, a read waits until the accumulation pipelines are empty, then
returns the word with OKAY. A read that is still waiting when the block is
started returns 0 with SLVERR. A write to STATUS with ``s_axil_wstrb[0]``
set is a command even when it clears no bit. Bins 1,096 to 1,099 (0x6240 to 0x625F) and
PRB 273 do not exist and are unmapped.

REPORT0 to REPORT3 can be read at any time. A read of REPORT0 returns word
0 of the last report and copies words 1 to 3 into a holding register, and
reads of REPORT1 to REPORT3 return the holding register. Reading REPORT0 to
REPORT3 in order therefore gives four words of one report even when a new
report arrives between the reads.

AXI4-Lite timing
----------------

Each ready of the slave is high for one cycle and then low until the
transfer it took has been seen, so the slave takes at most one address
every two ``axil_clk`` cycles on each channel. Counted in ``axil_clk``
cycles from the first cycle with AWVALID (ARVALID) to the cycle of the
response handshake, both included, with AW and W offered together and the
master's ready held high, a register write takes 5 or 6 cycles, a CTRL or
STATUS write with ``s_axil_wstrb[0]`` set (a command) 7 or 8, a register
read 4 or 5, and a memory read while stopped and idle 8 or 9. The lower
figure holds when the request meets a cycle in which the slave's ready is
high, since the readies alternate. A CTRL or STATUS write without strobe 0
is answered as a register write. A register read returns the values of the
``clk`` cycle 3 cycles before ``s_axil_rvalid`` rises. A memory read while
running answers SLVERR about one ``clk`` cycle after the request reaches
the core clock domain.

From release 1.8 on, ``s_axil_awready`` and ``s_axil_wready`` are low
while the slave waits for a write. They rise together, for one cycle, in
the cycle after the first cycle in which both AWVALID and WVALID are high
and no write is in progress, so both halves of a write are taken in the
same cycle, and a write offered on one channel waits for the other. A
register write then takes 6 cycles and a command write 8, counted as
above; the reads are unchanged.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read are offered in the same cycle
     - Both are served. Their order is free: a read of a register that the
       write changes returns the old or the new value.
   * - A write of 1 to a STATUS bit in the cycle in which its event sets it
     - The bit stays set. No event is lost.
   * - CTRL.RUN = 0 with its command cycle in the load cycle or one of the 2
       cycles before it
     - The report is sent and counted. The block is stopped. From release
       1.5 on the outcome is the same with SINGLE = 1, and SINGLE takes the
       value written with the stop.
   * - From release 1.5 on, a CTRL write whose command cycle comes before
       the load cycle (see Stop at a report)
     - The SINGLE that it writes decides whether the block stops at the
       load.
   * - From release 1.5 on, a CTRL write whose command cycle is the load
       cycle
     - The SINGLE that was set before the write decides the load. The
       written SINGLE acts from the next load on. RUN = 1 in the write does
       nothing, because the block runs in that cycle, so a block that stops
       at the load stays stopped and a read after the write's response
       shows CTRL.RUN = 0. RUN = 0 stops the block, and the report stays on
       the stream until it is taken.
   * - From release 1.5 on, a CTRL write whose command cycle comes after the
       load cycle
     - The load has been decided. RUN = 1 starts a block that stopped at the
       load. The written SINGLE acts from the next load on.
   * - From release 1.5 on, SINGLE written 0 in a run, with a command cycle
       before the load cycle
     - The run goes on and does not stop at its report. The next run opens
       when the report is taken.
   * - From release 1.5 on, SINGLE written 1 in a run, with a command cycle
       before the load cycle
     - The run goes on and stops at its report.
   * - Configuration write while running
     - Takes effect at the next opening.
   * - Memory read while running
     - SLVERR, data 0.
   * - Report sink stalls
     - The report stays on the stream. Both readies stay low after the run's
       shares until it is taken.
   * - The PRB stream runs ahead of or behind the sample stream
     - Each stream stops at the end of its share and waits for the next
       opening. The report is the same.
   * - ``s_smp_tlast`` early or late
     - Framing error, the run restarts (see Framing errors).
   * - Reset in a run
     - The run is dropped. After reset the block is stopped and the streams
       align at the next start.
   * - From release 1.5 on, a reset that reaches the core clock domain in
       the load cycle, with SINGLE = 1
     - As a reset in a run. After reset SINGLE is 0 and every other register
       holds its reset value.
   * - AW before W, or W before AW
     - The slave waits for both, then writes and responds once.

Release 1.6
-----------

Release 1.6 adds a derivative of the macro, ``rim_1rw``, whose memories
are thirteen single-port macros of another compiler in place of 1.x's
eight. Its memory set changes nothing that software sees. The derivative
has the function of release 1.5, and everything in this document applies
to it unchanged (design specification, Release 1.6):

* The register map, the reset values, the software rules of releases 1.2
  and 1.5 and CTRL.SINGLE are those of release 1.5. ID reads 0x5249_4D08.
* The report and its fields are unchanged. Where several bins share the
  highest metric, the lowest of them is still the peak.
* BIN k and RAMP p keep their addresses and fields. The bank and row that
  hold a word cannot be seen by software.
* Every latency at the ports, counted in ``clk`` and ``axil_clk``
  cycles, is that of release 1.5, including the readback latencies of
  AXI4-Lite timing. The derivative turns k and p into bank and row while
  the read waits for the accumulation pipelines to empty, so a memory
  read takes no extra cycle.

The release 1.5 testbench, which checks these ports and registers, runs
on the derivative unchanged (verification plan, Release 1.6), and a driver
written for release 1.5 needs no change.

Release 1.7
-----------

Release 1.7 adds a low-power revision of the macro, ``rim_lp``, whose
memory clocks are gated by their accesses. The gating changes nothing that
software or the streams see. The revision has the function of release
1.5, cycle for cycle, and everything in this document applies to it
unchanged (design specification, Release 1.7):

* The register map, the reset values, the software rules of releases 1.2
  and 1.5 and CTRL.SINGLE are those of release 1.5. ID reads 0x5249_4D08.
* The report, BIN k and RAMP p are unchanged.
* Every latency at the ports, counted in ``clk`` and ``axil_clk``
  cycles, is that of release 1.5, including the readback latencies of
  AXI4-Lite timing, and the throughput is unchanged.
* Scan shift leaves the memories' contents unknown, as in 1.x, where the
  macros also take the enables that the chains shift through their
  registers. Reset leaves the block stopped with every register at its
  reset value.

The release 1.5 testbench, which checks these ports and registers, runs on
the revision unchanged (verification plan, Release 1.7), and a driver
written for release 1.5 needs no change.

Release 1.8
-----------

Release 1.8 repairs two faults of the ports in reset on the revision
``rim_lp`` and the derivative ``rim_1rw``, whose RTL comes from the
release 1.5 copy (design specification, Release 1.8):

* The AXI4-Lite slave takes both halves of a write in one cycle. Before,
  it could take the AW of a write before a reset and its W after it, or
  the reverse, and then paired the late half with the other half of the
  next write, so that every later write landed one behind. AWREADY and
  WREADY are now low while the slave waits for a write and rise together
  once both valids are offered (AXI4-Lite timing); a register write takes
  6 cycles and a command write 8 in every case, where before they took 5
  or 6 and 7 or 8 by the phase of the idle readies. The reads, the
  register map and every other latency are unchanged.
* Every ready is low from the first cycle of its domain's reset (Reset).
  Before, each ready could still be high in that cycle, and a beat or an
  AXI4-Lite transfer taken then was dropped by the reset.
* ``LANES`` other than 4 and 8 stop elaboration with an error.

The layouts of releases 1.1 to 1.5 (``rim``, ``rim_eco1``, ``rim_1200``,
``rim_portrait``, ``rim_spare``, ``rim_eco2``) keep both faults of the
ports; their release notes list them. A driver written for release 1.5
needs no change. AXI4 lets a slave wait for both valids before it raises
either ready, and bars a master from waiting for AWREADY before it offers
W or for WREADY before it offers AW, so the wait cannot stall a master
that keeps the protocol; one that offers AW and W together sees one more
cycle at most.
