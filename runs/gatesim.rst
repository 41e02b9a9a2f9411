Gate-level failure from an all-ones start
=========================================

The first routed netlist failed one gate-level run of the first whole
sign-off (``build/signoff/full``), ``test=delays`` from an all-ones start,
while its three random starts and every start of the synthesized netlist
passed. We traced it to the run's inputs. The sample window of run 7 was
cut short in the case files, because the case generator rewrote
``tests/cases/`` while the sign-off's simulations were reading it. The
block flagged the cut window as a framing error, as the interface
specifies. Neither the design nor the simulator was at fault.

Failure
-------

From the sign-off's log of that run::

  [249384000] ERROR report 7: expected 00094d5c0700f98c39e8943727981a58, seen 0004b9f10700bd224fb8d023aaaa2434
      delay: expected 3888 (0xf30), seen 5460 (0x1554)
      protocol_error: expected 0 (0x0), seen 1 (0x1)
  [282734000] ERROR report 8: expected 0004b9f10800bd224fb8d0232aaa2434, seen 000617da0800d5c65858e4b92bb82a08
  [439796000] ERROR watchdog: no transfer on any port for 100000 cycles

Report 7 holds the next run's delay (5,460 samples) with the protocol
error set, and each later report holds the run after its own.

What we ran
-----------

The layout was not rebuilt. It came from flow scripts that were changed
before their first commit, so no commit reproduces it. Its netlist did
survive in the sign-off's work folder, flattened by the sign-off command
(``gatesim/final/flat.sv``), together with the compiled bench and the
command line of the failing run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - The compiled bench of that sign-off, all-ones start, case files of
       commits ca1d395, f63a777 and 2a68167
     - passes each time
   * - The same, case files of 2a68167 with ``win/d3888.hex`` cut to its
       first 20,000 beats before the bench opens it
     - fails exactly as the sign-off did: report 7 reads
       ``0004b9f10700bd224fb8d023aaaa2434``, bit for bit the sign-off's,
       then every report is one run late and the watchdog fires
   * - The netlist rebuilt with the bench of commit 5b5b6d4 and a trace of
       the sample stream's framing and of the protocol-error register, cut
       case files
     - the trace below
   * - The same, intact case files
     - passes

Trace of the cut run (all-ones start)::

  TRACE 244653000 smp beat 210432 tuser 01 tlast 0     first beat of window 7
  TRACE 262434000 smp beat 230432 tuser 01 tlast 0     window 8 starts 20,000 beats later, no tlast between
  TRACE 262436000 protocol_error register 1

The sample sequencer's protocol-error register (``u_seq.protocol_error``)
sets in the cycle after a window start that arrives inside a window, and
the run is then discarded and the streams realigned. That is the framing
rule of the interface specification (Runs, Framing errors).

The case files changed during the sign-off. The sign-off's simulations ran
from 19:26 to 19:36. Every ``test=delays`` run read a scenario of 11
windows, 12 PRB slots and 11 reports, except the synthesized netlist's
first random start, which finished last (19:35:48) and read 12 windows, 13
slots and 12 reports. The failing run ended at 19:33:07, after 57 s. The
bench opens each window file only when the stream reaches it, so a run in
progress reads a file that the generator is rewriting. The later window
files were also of a newer generation than the scenario file. For the
6,000-sample run the scenario expected ``0005ec1c...``, which the
synthesized netlist matched from all ones at 19:30, while the failing run
got ``000617da...``, the expected report of the case files committed
later.

Consequences
------------

- No design change. The case generator now writes each file under a
  temporary name and renames it, and the bench checks every case file's
  beat count against the count that the scenario file states, so a
  changed or cut file fails with its name instead of a framing error.
  ``make bench-cut-fault`` cuts ``win/d3888.hex`` to 20,000 beats in a
  copy of the cases and requires the failure::

    [262433000] ERROR win file d3888 gave 20000 beats, the scenario states 35072: the file changed or was cut

  ``make cases`` with the new generator rewrote every case file byte for
  byte.
- Sign-off and the CI run read ``tests/cases/`` from the checkout. Cases
  are regenerated with ``make cases`` only between runs.
- The RTL bench now also runs every case from an all-ones start and from
  random starts (``make bench-ones``).

Not done
--------

- Waveforms were not recorded. Verilator stops with an internal error
  (V3Localize) when the current bench is built with ``--trace-fst``, so
  the trace above was written by a monitor added to a copy of the bench.
- The original generator state of 19:32 is not in any commit, so the cut
  at 20,000 beats stands in for the unknown point at which the rewritten
  file was read.
