Hohoe-RIM design review
=======================

The plan was read against the requirements for failures in ordinary
operation, at limits, errors and mode changes, and against the budgets.
Each finding below has a failing case, the fix that the specification now
carries, and the bench run or flow run that shows the fix. The state column
gives the result of that run at the commit named in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - R1
     - ``acc_slots`` = 2 with both sources never stalling: the PRB stream
       delivers the next run's symbol 0 long before the run is evaluated,
       and its first-symbol write replaces every ramp word. The mirror case
       overwrites the bins.
     - high
     - A run is ``acc_slots`` windows and 8 x ``acc_slots`` counted
       symbols. Each stream's ready falls after its share and rises at the
       next opening, which waits for the evaluation and for the report to
       be taken. Configuration is latched at the opening.
     - bench ``test=prb_ahead``, ``test=prb_behind``, ``test=rpt_stall``
     - passes
   * - R2
     - Report sink holds ``m_rpt_tready`` high: a pin-registered ready
       reaches the valid register a cycle late and the report is taken
       twice. The same for AXI4-Lite B and R.
     - high
     - ``m_rpt_tready``, ``s_axil_bready`` and ``s_axil_rready`` reach the
       valid registers through one gate level.
     - bench protocol assertions in every run, ``test=axil``,
       ``test=rpt_stall``
     - passes
   * - R3
     - A pin register on ``scan_en`` sits on a chain and shifts chain data
       into every clock-gate test enable.
     - high
     - ``scan_en`` reaches every scan enable and test enable through
       buffers only. ``scan_in`` and ``scan_out`` are chain ends.
     - ``make scan-flush`` on the placed and the routed netlist, and
       ``make scan-flush-fault`` with a test enable tied low
     - passes; the fault is caught
   * - R4
     - Gate-level run from all ones: control registers behind a
       write-enabled clock gate keep their values through reset.
     - high
     - A gate in front of a resetting register is enabled by its enable
       OR the reset. Reset is held at least 16 ``clk`` cycles.
     - gate-level bench runs from random and all-ones starts (sign-off
       gatesim); ``test=reset``; ``make xcheck``
     - passes
   * - R5
     - After an all-ones fill, bins 1,096 to 1,099 and PRB word 273 win
       the search or corrupt the sums.
     - medium
     - The search reads bins 0 to 1,095 only. The fit reads 137 even and
       136 odd words.
     - gate-level runs from all-ones starts (sign-off gatesim)
     - passes
   * - R6
     - A delay of 5,000 samples gives peak bin 687 and a reported 5,071.
       A delay of 5,460 gives bin 51 and 4,435.
     - high
     - samples = (k_peak - 71) mod 1,096 in the RTL and the model.
     - ``test=delays`` and the model's own tests
     - passes
   * - R7
     - PRB beats accepted at cycles 0 and 3: the second beat's read meets
       the first beat's write on both ramp macros.
     - high
     - Fixed-parity schedule. Reads in read cycles, writes in write
       cycles, beats accepted only for a read cycle.
     - ``test=prb_gaps`` with random gaps of 0 to 3 cycles, and an
       assertion in the ramp accumulator
     - passes
   * - R8
     - A five-wide normalized search needs about ten 40 x 24-bit
       multipliers and some 30,000 cells.
     - medium
     - One comparator of two multipliers. The products are registered
       before the compare, so the search takes one bin every two cycles
       (2,192 cycles), which is short against a slot.
     - cell count by unit at the first synthesis
     - 7,619 cells in the evaluator
   * - R9
     - A long-prefix window is 35,200 beats, so its cycle count cannot show
       35,072 beats in about 35,100 cycles.
     - low
     - The figure is taken on a normal-prefix window, from the WINDOW_CYCLES
       register. A long-prefix window is 128 beats longer.
     - ``test=workload`` prints ``FIGURE window_cycles``
     - 35,087 cycles

Second review
-------------

These cases were found by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - S1
     - A true delay of 3 symbols and 5 samples with a fit of 2.98 symbols
       truncates to 2,197 samples. Rounding fails at 3 symbols and 600
       samples instead.
     - high
     - The whole symbols are the w whose expected fit C(w) lies nearest
       the measured fit F, with the sample part taken from the bins
       (specification, Evaluation).
     - ``test=delays`` (3,293 and 3,888 samples) and the model's own
       tests with perturbed fits
     - passes
   * - S2
     - After a stop, a reset or a framing error the streams are never
       realigned, and every later bin is offset.
     - high
     - Each opening and restart aligns the sample stream on
       ``tuser[0]`` and the PRB stream on a ``tlast`` followed by
       symbol 0.
     - ``test=stop``, ``test=reset``, ``test=framing``
     - passes
   * - S3
     - ``axil_clk`` arrives 30 ps after ``clk`` at the pins. Paths between
       the clocks closed at zero slack with 8 ps of hold uncertainty fail
       by 22 ps.
     - medium
     - The skew between the two clock pins is an integration limit of
       20 ps, added to the setup and hold uncertainty of every path
       between the clocks in both modes.
     - the sign-off timing of both modes
     - passes (47 ps setup and 28 ps hold uncertainty between the clocks)
   * - S4
     - With ``acc_slots`` = 1, the next run opens before the current
       report is loaded, and the report can be overwritten while waiting.
     - high
     - The next run opens, and the configuration is latched, only after
       the current report has been taken.
     - ``test=rpt_stall``
     - passes
   * - S5
     - Software reads two report words of one run and two of the next.
     - medium
     - A read of REPORT0 copies words 1 to 3 into a holding register
       that the reads of REPORT1 to REPORT3 return.
     - ``test=axil``
     - passes

Layout and hand-off review
--------------------------

These cases were found by reading the signed-off layout's own records
against the requirements and the needs of chip integration.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - L1
     - The first routed netlist failed ``test=delays`` from an all-ones
       start: a framing error at report 7, then every report one run late.
       A power-up dependence that comes and goes with the layout would be
       a silicon risk.
     - high
     - None in the design. The window of run 7 was cut in the case files,
       which the generator rewrote while the sign-off read them, and the
       block flagged it as the interface specifies. The generator now
       writes each file whole, and the bench checks each file's beat count.
     - the failing run repeated on that netlist with intact and with cut
       case files, and a trace of the protocol-error register; the RTL
       bench from all-ones and random starts (``make bench-ones``), the
       cut-file check (``make bench-cut-fault``)
     - cause shown, no design fault (run record of the gate-level
       failure)
   * - L2
     - With the review draw of mutants (seed 2), the evaluator's idle count
       may settle early and no run fails, because no scenario can stop
       during an evaluation and read a bin at once.
     - medium
     - The scenario format gains a stop at a given cycle of the
       evaluation, followed by a bin read (``evalstop``).
     - ``test=stop``; mutants of the default and the review draw
     - caught; review draw 29 of 30 and 19 of 20, two survivors that
       change no output (verification plan, Coverage and mutants)
   * - L3
     - The requirements ask for resets at the minimum length in each cycle
       of a transfer between the clocks, with an access in the first cycle
       after reset. ``test=reset`` resets once in mid-run.
     - medium
     - A run places the 16-cycle reset at every cycle offset of an
       AXI4-Lite write's transfer into the core clock domain and of a
       read's transfer back, and checks the state and the interfaces after
       each (``sweep``).
     - ``test=reset`` (172 resets with seed 1), also from all-ones and
       random starts in ``make bench-ones`` and the sign-off gatesim
     - passes at every offset
   * - L4
     - The hand-off SDC sources the sign-off command's own script, so an
       SoC's timer cannot read it.
     - high
     - The views' SDC files are written by ``make views`` as plain SDC with
       the port budgets resolved on the final layout.
     - ``make views-check-sdc``: OpenSTA on the hand-off netlist, SPEF and
       SDC against sign-off; ``make views-fault-sdc-sources-script``
     - passes, within 0.06 ps in both modes
   * - L5
     - The README's routed picture shows wires only, so the macros, the
       keep-out, the pins and the units cannot be told apart.
     - low
     - A picture of the final layout with the cells coloured by unit, the
       memories, the keep-out and the pins, drawn by a committed script.
     - ``make picture-floorplan`` (``runs/rim_layout.png``)
     - done

Review of the scan order and memory taps (release 1.1)
------------------------------------------------------

These cases were found by a review of the 1.1 change to the clocking and
scan sections of the specification, read against the requirements and
the layout built from it (run hold-5), with no timing run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - C1
     - The memory taps keep 30 ps of input setup only before the hold
       repair. Bank 2 was tapped with 80.8 ps, and after the repair its
       ``ce_in``, behind three hold buffers, was the worst setup endpoint of
       the repair after global routing at 18.5 ps.
     - medium
     - None in 1.1. The specification now states that the floor holds at
       the choice of tap. Setup is met at every corner at sign-off
       (+18.2 ps, worst on a logic path). Charging each input its hold
       shortfall in the choice is left open.
     - the tree and global-route logs of hold-5; sign-off slack
     - open, listed
   * - C2
     - Chain 15 holds only ``axil_clk`` flops and chain 14 starts with
       eleven of them, so the chains cross between the clocks once inside
       chain 14 and at ``scan_in[14]``, ``scan_in[15]`` and
       ``scan_out[15]``, not as the specification and the integration notes
       said.
     - low
     - The specification and the integration notes now say so. The
       crossings are timed with the clock-pin skew; the views' models
       carry those ports against ``axil_clk``.
     - the chain record, the views' Liberty models
     - fixed in the documents
   * - C3
     - One hold buffer of the repair after placement, between the
       ``scan_in[14]`` port and its port cell, is not removed after the
       tree, while the log counted it as removed.
     - low
     - The log now names the buffers that the tool keeps. The buffer
       stays: it sits on a port path that the tree does not change.
     - the stage log of the clock tree
     - fixed in the log, buffer kept
   * - C4
     - ``build/flow/scan_chains.tsv``, the chain order of the final layout,
       was also written by the stitch after placement, so a later
       placement in the same build replaced it.
     - low
     - The stitch writes only ``scan_chains_place.tsv``; the order after
       the tree alone writes ``scan_chains.tsv``. The integration notes give
       the file's name format.
     - the release run's layout checks and scan flush
     - fixed


Review of the ECO plan (release 1.2)
------------------------------------

These cases were found by reading the plan of the release 1.2 ECO
(specification, Release 1.2) against the requirements, the 1.1 RTL, the
interface and the 1.1 sign-off configuration. Each state below names the
run that shows it; the release run is ``make signoff`` from a clean
checkout of the release 1.2 commit (run record, Sign-off of the routed
layout, Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - E1
     - The ECO could pass only on a bench patched to suit its own RTL
       change. The locked bench writes 0xFFFF_FFFF to IRQ_ENABLE and
       expects 0x7, and the patched RTL returns 0xF. A STATUS read after a
       detecting report fails the bench's check of the unnamed bits. The
       patched bench is not in the lock.
     - high
     - The bench patch is written from the interface change alone and
       committed before the RTL patch. CI runs the ECO configuration's
       coverage and mutant checks as well as its bench.
     - the commit order: ``eco/bench.patch`` at 5e7e07a, with which all
       twelve runs fail on the 1.1 RTL, before ``eco/rtl.patch`` at
       2f90c3a, with which all twelve pass; the bench, coverage and mutant
       checks of ``signoff/rim_eco1.toml`` in CI
     - closed: twelve fail at 5e7e07a, twelve pass at 2f90c3a; in CI at
       ddc1979 and in the release run the ECO configuration's bench,
       coverage (100% of lines and branches) and mutants (29 of 30, 20 of
       20) pass
   * - E2
     - A new bench run for DETECTED fails the design check. The bench
       already has twelve runs, the most that the sign-off command takes,
       so a thirteenth fails ``design`` in CI.
     - medium
     - No run is added. The DETECTED checks go into the ``axil``,
       ``delays`` and ``reset`` runs, and the bench list in
       ``eco/design.json`` is that of ``design.json``.
     - the twelve runs of the patched bench; the design and bench checks
       of the ECO configuration
     - closed: twelve runs, list unchanged; the design and bench checks
       pass in CI at ddc1979 and in the release run
   * - E3
     - A new flop makes its chain invert its input. Every scan flop has QN
       only, so a 285-flop chain ends in an inverter and a 284-flop chain
       in a buffer. A 284-flop chain that gains a flop and keeps its buffer
       inverts end to end, and the floorplan and scan check fails.
     - high
     - A chain that gains a flop also gets an inverting end driver. The
       new flops join chains 13 and 15, which gives 14 chains of 285 and 2
       of 284, and the chain record is written again.
     - the floorplan and scan check and the scan flush through the ECO
       chains (``make signoff``)
     - closed: in the release run the floorplan and scan check traced 14
       chains of 285 flops and 2 of 284, and the flush passed through all
       16 chains against ``scan_chains_eco1.tsv``
   * - E4
     - Repair after the last detailed route leaves open nets, and timing
       only the new paths misses old endpoints. The hold buffers on the new
       path from ``irq_enable[3]`` to ``irq`` (28 ps of hold uncertainty at
       FF) are never routed. Routing the new flop's clock leaf again moves
       the arrival at every flop on that leaf, against 8.9 ps of hold slack
       in the 1.1 layout.
     - high
     - The ECO stage makes its edits and repairs the hold of the new paths
       with the 8 ps margin before detailed placement and routing, then
       repairs antennas and routes again. Each round times the whole block
       from extraction, and every failing endpoint, old or new, is repaired
       in another round.
     - the order of the ECO stage; the routing, antenna and slack checks
       of the ECO configuration
     - closed: round 1 left no failing endpoint (setup +18.160 ps at SS,
       hold +8.799 ps at FF, from OpenROAD's extraction and again in the
       sign-off); routing and slack pass in the release run, and the kit
       has no antenna rules for the sign-off to judge (the ECO stage's own
       antenna check found none); round 2 never ran
   * - E5
     - 1.1 software can leave ``irq`` high. A driver writes ones to the
       unnamed bits of IRQ_ENABLE, which 1.1 allows, and clears only
       STATUS[2:0]. After the first detecting report on 1.2, DETECTED stays
       set and enabled.
     - high
     - From release 1.2 software must write 0 to the bits that it does not
       use and clear STATUS by writing back the bits that it read. The
       release and integration notes name the change, and the service
       routine of the patched bench follows both rules.
     - the software rules in the interface (Register map); the patched
       ``axil`` run, in which a 1.1-style clear that writes 0 to bit 3
       leaves DETECTED set and ``irq`` high; the release and integration
       notes
     - closed: ``axil`` passes at 2f90c3a, and in the release run's bench
       and gate-level runs

Review of the speed grade plan (release 1.3)
--------------------------------------------

These cases were found by reading the plan of the 1.2 GHz grade
(specification, Release 1.3) against the requirements, the 1.x flow and
the 1.1 layout. Each state below names the run that shows it; the release
run is ``make signoff`` from a clean checkout of the release 1.3 commit
(run record, Sign-off of the routed layout, Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - G1
     - The 1.125 GHz floorplan generator cannot keep the 1.x die. It sizes
       the core from the synthesized netlist and rounds up to whole sites,
       and 1.1's die is 0.42 um2 under the 18,613 um2 limit. A grade
       netlist 3.2 um2 larger adds a site column (18,618.6 um2), fails the
       die goal and moves ``clk``, the south-edge pins and the M9 straps;
       moving the ramp pair moves every ``s_prb_*`` pin.
     - high
     - The grade's floorplan (``flow/floorplan_grade.py``) takes the die,
       core, keep-out, pin sites and M9 straps from the 1.125 GHz plan and
       generates only the memory sites. It stops if the ports differ from
       the footprint's pins or a memory stands in front of a pin site. The
       grade's configuration holds ports, pins, pin order and outline to
       the 1.1 final layout.
     - the grade's ``frozen`` check against the 1.1 final DEF and its
       ``goals`` check (die area); the floorplan and scan check
     - closed: in the grade's whole sign-off (run record, The 1.2 GHz grade)
       the frozen check passed (ports, pins, pin order and outline equal to
       the 1.1 final DEF's) and the die goal (18,612.6 um2); the LEF
       abstracts of both grades have the same outline, 614 signal pins and
       supply pins
   * - G2
     - A flow variant in the shared work tree overwrites 1.1's floorplan
       plan and chain records, so the 1.1 layout check reads the grade's
       plan and the ECO's stamp reruns it on the grade's chain order.
     - high
     - The grade runs in a work tree of its own (``build/g1200``), with its
       own synthesis, plan, chain records and stamps. ``make signoff``
       compares the 1.1 and 1.2 final DEFs with their releases' after the
       grade is built (``make releases-check``, which fails on a changed
       copy: ``make releases-check-fault``).
     - the comparison at the end of ``make signoff``
     - closed: in the release run the 1.1 and 1.2 final DEFs matched the
       release runs' checksums after the grade was built (MD5 55b432ac...
       and 65f82fe7...), as after every grade build in development; a
       changed copy fails (``make releases-check-fault``)
   * - G3
     - The locked ``axil_clk`` period was not twice the ``clk`` period
       (1.6667 against 2 x 0.8333 ns): the edges drift 0.1 ps a cycle, and
       every path between the clocks gets a 0.1 ps window, about -47 ps
       after the crossing uncertainty.
     - high
     - The lock sets 1.6666 ns; the grade's constraints use 833.3 and
       1,666.6 ps.
     - the grade's ``sdc`` and ``slack`` checks
     - closed: the grade's sdc check passed (21 of 21) in the early
       sign-off of the first placement and in the whole sign-off, with the
       periods 0.8333 and 1.6666 ns, and slack passed (36 of 36)
   * - G4
     - The SLVT room was overstated: the 1.1 flow reached 23.4% SLVT before
       its recovery, not 21%, so the room up to 32% is about 2,400 cells.
     - low
     - The plan states 23.4% and about 2,400 cells. The grade's Vt mix is
       measured before and after its recovery.
     - the grade's Vt mix before and after the recovery (run record, The
       1.2 GHz grade)
     - closed: the grade reached 26.2% SLVT before its recovery and 14.5%
       after it, with 31.0% RVT (run record, The 1.2 GHz grade)
   * - G5
     - The memory stages have fixed ends (240 ps clock-to-output with the
       derate, 50 ps setup) and were expected to start up to 19 ps short;
       the memory taps' 30 ps setup floor would then be met at no tap.
     - high
     - The memory stages are read at the grade's first placement and
       closed by the taps: the grade sets the taps' floor again from its
       first run (45 ps) and keeps the port registers within 20 ps of the
       mean.
     - the grade's placement record by stage and its ``slack`` check
     - closed: no memory stage started short at the first placement
       (history read +39.2 ps, bin banks' inputs +60.7 to +76.9 ps); at
       the 30 ps floor the bin banks' address inputs ended at -2.0 ps after
       global routing, and with the floor at 45 ps the routed grade passes
       slack, the memory stages above +14 ps
   * - G6
     - The lock now holds the grade's limits and the 1.2 bench patch, so
       ``make signoff`` at the release commits of 1.0, 1.1 and 1.2
       (cacfeb3, 119262c, bb29e64) fails its lock check.
     - medium
     - The release notes say so for each earlier release; ``make signoff``
       at the grade's release rebuilds and signs off the 1.1 and 1.2
       layouts.
     - the release notes and the release run
     - closed: the release notes and the README say so for each earlier
       release; the release run rebuilt the 1.1 and 1.2 layouts byte for
       byte and signed both off (SIGNOFF PASS ``rim`` and ``rim_eco1``)

Review of the portrait derivative plan (release 1.4)
----------------------------------------------------

These cases were found by reading the plan of the portrait derivative
(specification, Release 1.4) against the requirements, the derivative's
limits and the 1.x floorplan generator, floorplan check, clock-tree stage,
grid script, flow settings and run records. P5 was not found in that
reading: the floorplan script's spacing check refuses the case. Each state
below names the run that shows it. The release run is ``make signoff``
from a clean checkout of the release 1.4 commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - P1
     - The derivative's outline is not the requirements' 3:2, and the
       floorplan and scan check would fail it by construction or pass it
       against the wrong targets. The check wants an aspect of 1.5 within
       0.02 (the derivative has 0.668), ``clk`` within 1 um of the south
       edge's middle (it lands at 10.94 um, the middle is 55.76 um), the
       clock group within 15 um of the middle and the bin banks in pairs on
       the north edge. Without its own configuration it reads the 1.x feed
       points (up to 150.957 um east) against a core that ends at
       109.35 um.
     - high
     - The 1.x macro keeps the 3:2 outline. The derivative's outline is
       stated as its own in the specification, and no other limit changes.
       The check reads a layout's targets from a file given with
       ``--targets`` (aspect, clock pin, macro rules, south-edge pin end)
       and the feed points from its configuration, and keeps the 1.x rules
       without one.
     - ``make portrait-check-floorplan``; ``make check-layout`` and
       ``make grade-check-layout``, which run without ``--targets``;
       ``make portrait-floorplan-fault``, which checks the derivative's
       placed layout against the 1.x targets and a copy with four memories
       moved against its own, and must see both fail
     - fixed, shown by the check passing on the derivative's placed and
       routed layouts, by the same output as before this change on the 1.1
       and 1.3 routed layouts, and by ``make portrait-floorplan-fault``
       (outline, clock pins, bank pairs and feed points fail the 1.x
       targets; the corner, the north bank, the column, the fourth bank
       and the pin end fail on the moved copy)
   * - P2
     - The rule against memory clock buffers on register leaves contradicts
       the tap stage, which falls back to that leaf. Its first trial is the
       register leaf itself, and when no level meets the setup floor it
       takes the trial with the most setup, normally that leaf. In the
       1.2 GHz grade, 11 registers on such a leaf arrived 34 ps late. One
       ``bank_addr`` drives all five bin banks, whose address pins span
       about 150 um in the derivative.
     - high
     - A register leaf stays a candidate, but no register of ``clk`` may
       move by more than 10 ps from its latency without the tap. The port
       registers stay within 22 ps of the mean, since the untapped tree
       already put them 19.4 ps away and the grade's 20 ps left no level
       for bank 4. The memories keep 45 ps of input setup. With no level
       meeting all three, the stage stops. The tap buffer moves to the
       tapped net. These are derivative settings only.
     - the trial lines of the derivative's clock-tree log
       (``4_1_cts.log``) and the extracted clock report (run record, The
       portrait derivative); the 1.1 and 1.3 final DEFs byte-identical to
       their releases' in the release run
     - fixed, shown by the derivative's tree in development and in the
       release run (the same final DEF): no memory took a register leaf, no
       trial moved a register by more than 5.9 ps, and the extracted clock
       report gives 15.2 ps of ``clk`` skew at SS with the port registers
       within 6.4 ps (sign-off: 15.4 and 6.5 ps); the 1.1 and 1.3 final
       DEFs equal their releases' in the release run
   * - P3
     - The 1.3 grade's rebuild is not compared, and the derivative's
       changes would sit in files that every released build reads.
       ``signoff/releases.sha256`` held the 1.1 and 1.2 final DEFs only,
       while the macro placement, the tap rule and the strap pitch are read
       by every variant, so a change there could move the 1.3 DEF unseen.
       The lock's new file makes ``make signoff`` at the 1.3 release commit
       fail its lock check.
     - medium
     - ``make releases-check`` also compares the 1.3 grade's final DEF,
       and ``make releases-check-fault`` changes a copy of the 1.1 and of
       the 1.3 DEF and must see both fail. What only the derivative needs
       sits behind variables that the other configurations leave unset
       (``RIM_TAP_REGISTER_SHIFT``, ``RIM_TAP_BUFFER_AT_NET``,
       ``RIM_VT_SLEW_GUARD``, ``POST_GLOBAL_ROUTE_TCL``) or in its own
       floorplan script (``flow/floorplan_portrait.py``). The release notes
       name the lock check at the 1.3 release commit.
     - ``make releases-check`` in the release run and
       ``make releases-check-fault``; the release notes
     - fixed, shown by ``make releases-check`` in the release run (the
       1.1, 1.2 and 1.3 final DEFs OK after all four layouts were built),
       by ``make releases-check-fault`` (both changed copies fail) and by
       the release notes, Release 1.4
   * - P4
     - One of the plan's column options cannot be built, and the die must
       snap down. A column that stops above the south pins' reach has
       125.7 um for the 134 um it needs. A fourth bank facing the bottom
       bank leaves 45.7 um for 246 report, interrupt and AXI4-Lite pins
       (0.186 um pitch, against 0.293 um in 1.x). The core height of
       162.594 um is 602.2 rows, and rounding up gives 18,636.7 um2, over
       the goal.
     - medium
     - The column runs to the core's south edge, the south-edge pins end
       at 89.47 um, west of its halo, and the fourth bank faces the middle
       bank. The core height snaps down to 602 rows (die 111.51 x
       166.86 um, 18,606.6 um2).
     - the derivative's floorplan; the die-area goal of its sign-off;
       ``make portrait-floorplan-pin-fault``, in which the floorplan script
       must stop with the fourth bank facing the bottom or the top bank
     - fixed, shown by the floorplan (602 rows, 18,606.6 um2) and by
       ``make portrait-floorplan-pin-fault`` (the bottom option stops at a
       0.186 um pitch, the top option at 3.53 um); the die-area goal
       passed in the release run (``goals``, 18,606.6 um2)
   * - P5
     - The plan lets the fourth bank face the top bank of the column. It
       would then stand 3.53 um east of bin bank 0 on the north edge, whose
       pins face east, where a pin channel needs 8 um.
     - low
     - The fourth bank faces the middle bank, and the specification names
       only that site. The floorplan script stops on the top option.
     - ``make portrait-floorplan-pin-fault``
     - fixed, shown by ``make portrait-floorplan-pin-fault`` (the top
       option stops with bank 0 and bank 4 3.53 um apart)

Review of the spare-cell base and metal-only ECO plan (release 1.5)
-------------------------------------------------------------------

These cases were found by reading the plan of the spare-cell base and the
metal-only ECO (specification, Release 1.5) against the requirements, the
released RTL, the cone script, the ECO and sign-off records, the interface
and the sign-off command's help on frozen layouts and ECOs. Their numbers
belong to this section and are not those of the second review. Each state
below names the run that shows it. The development runs are recorded in
the run records of the spare-cell base and of the metal-only ECO, and the
release run is ``make signoff`` from a clean checkout of the release 1.5
commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - S1
     - The ECO method copies whole cones. The cone script copies the full
       fan-in of each changed register input, and for SINGLE that includes
       the whole bit-1 read multiplexer with its address decode. The 1.2
       change of the same kind came to about 100 gates, which would take 10
       to 15 groups up to 40 um away, and the old cones stay because no cell
       may be removed. On the RTL patch as written, the cone script finds 15
       changed inputs and 270 gates.
     - high
     - A difference patch on the base netlist
       (``eco/single/spare_patch.txt``): 12 gates and one flop in spare
       types at the changed inputs. Each patched input is proved equal to
       the patched RTL's synthesis by the cone script's solver, and every
       other input must keep its function. The budget is 15 cells, the
       patch and one inverter pair as delay, and the patch stops above it.
     - the patch's cell count against its budget; the proof of each
       patched input (``make eco2-prove``); ``make eco2-budget-fault`` and
       ``make eco2-proof-fault``; the sign-off's equivalence on the ECO
       netlist
     - fixed, shown in development: 13 cells of a budget of 15; 15 patched
       inputs proved equal and none of 10,134 other inputs differs;
       ``eco2-budget-fault`` stops at 16 cells and ``eco2-proof-fault``
       finds ``run_state[0]`` and ``run_state[2]`` differing. In the
       release run the sign-off's equivalence proved all 4,588 registers'
       next states and 174 outputs of the ECO netlist equal to the patched
       synthesis, and its proof against the RTL passed (593 of 14,540
       points on random runs)
   * - S2
     - The nearest spare flop can be on the wrong clock. SINGLE is a
       ``clk`` register written by a one-cycle ``clk`` pulse. A spare flop
       on ``axil_clk`` catches the pulse only on a shared edge, so every
       second CTRL write is lost. The clocks are synchronous, so the stage's
       timing passes, and only the equivalence and the gate-level runs fail,
       after a full run.
     - high
     - A flop's spare type includes its clock, taken from the patched
       netlist and traced for each spare in the routed database. The groups
       over the control unit and the AXI4-Lite slave hold a flop on each
       clock. With no free spare on the right clock within two pitches, the
       assignment stops.
     - the assignment record; ``make eco2-clock-fault``, which offers only
       the flops on ``axil_clk``; the bench on the ECO netlist in the
       sign-off (gatesim)
     - fixed, shown in development: SINGLE took ``spare_g07_sdfh0`` on
       ``clk`` in a group whose other flop is on ``axil_clk``;
       ``eco2-clock-fault`` stops with no free spare of type SDFH on
       ``clk`` for SINGLE. In the release run the same assignment was
       made, and the bench on the ECO netlist (gatesim, 24 of 24 runs) and
       the equivalence passed
   * - S3
     - A 1.2 driver can stop after one report. The 1.2 rule to write 0 to
       unused bits names IRQ_ENABLE only, and unnamed CTRL bits ignore
       writes in 1.2. A driver that starts with CTRL = 0xFFFF_FFFF sets
       SINGLE on 1.5, the block stops at its first report, both readies
       stay low and the sources stall, since the driver never writes RUN
       again.
     - medium
     - The interface, the integration notes and the release notes name
       CTRL bit 1 as a software-visible change and extend the rule to every
       unnamed bit of every register. The ``stop`` run of the patched bench
       starts with CTRL = 0xFFFF_FFFF.
     - the interface (Register map, Stop at a report), the integration
       notes (The spare-cell base and its metal-only ECO) and the release
       notes (Release 1.5); ``test=stop`` on the patched RTL; ``make
       single-bench-fault``
     - fixed and shown: the interface at 4320855; all twelve runs of the
       patched bench pass on the patched RTL (``make single-bench``), the
       ``stop`` run reading RUN = 0 with SINGLE 4 cycles after the load and
       seeing no beat or report for 1,000 cycles; on the 1.2 RTL
       ``single-bench-fault`` fails ``axil``, ``stop`` and ``framing`` (3,
       12 and 5 errors)
   * - S4
     - The spare count and area did not add up. 4,619.8 um2 of cells at
       56.8% is about 8,100 um2 of rows, so one group per 250 um2 gives
       about 32 groups, not 48, and two ``SDFHx1`` take 0.73 um2, so a group
       of x1 cells is about 1.8 um2, not 1.3.
     - low
     - The specification derives count, pitch and mix from the free rows
       that the insertion measures (9,118 um2), the cells' sizes (1.793 um2
       a group) and the two patches: 34 groups at 16.783 um, 476 cells, 68
       flops, 61.0 um2.
     - ``scripts/check_spares.py`` on the placed and the final layout;
       ``make spare-check-fault``; the floorplan and scan check
     - fixed, shown in development: 34 groups for 9,119 um2 of free rows,
       61.0 um2 (1.37% of the placed cell area), groups at least 12.7 um
       apart; on the final layout 476 of 476 spares at their recorded site,
       master and orientation, 95% of the logic within 10.1 um of a group
       and 99% within 11.5 um; the fault copies (a moved flop and a resized
       NAND2, a group in a memory's halo) fail; 4,626 flops in 16 chains of
       289 and 290
   * - S5
     - ``make signoff`` would run past four hours. Release runs took 70 min
       with two configurations, 2 h 11 min with three and 3 h 0 min with
       four, one sign-off at a time, each adding 48 to 62 min. Six take
       about 4 h 40 min, and in 1.2 the proof failed when CI ran beside a
       sign-off.
     - medium
     - Two sign-off lanes beside a lane of layouts, each at ``THREADS``
       threads. ``rim_eco2`` waits only for the spare base's final database,
       not for its sign-off. The budget is about three and a half hours,
       set again from the first measured release run, and CI does not run
       beside it.
     - the release run's time in the sign-off record
     - fixed and shown: the release run took 2 h 57 min 38 s with two lanes of six threads; each lane's sign-offs took 29 to 61 min

Review of the single-port derivative plan (release 1.6)
-------------------------------------------------------

These cases were found by reading the plan of the derivative with
single-port memories (specification, Release 1.6) against the
requirements, the derivative's limits beside the 1.x limits, the new
macro's LEF and Liberty view, and the released specification, interface,
floorplan generator and run records. Their numbers belong to this section.
Each state below names the run that shows it. The layout runs are recorded
in the run record of the derivative with single-port memories. The release
run is ``make signoff`` from a clean checkout of the release 1.6 commit,
b9f88a9 (run record, Sign-off of the routed layout, Release 1.6). The
derivative's final layout in that run is the same file as the development
build's and as that of the first release run at commit c8099f0, whose
reports gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - D1
     - The north band's west-most column cannot hold two macros with 1.1's
       pins frozen. Two 21.6 um macros with a 4 um gap take 47.2 um, so
       under the top bank the second would stand at about 61.8 to 83.4 um,
       with its halo down to 59.8 um. 1.1's 71 ``s_prb_*`` pins run up the
       west edge from 56.8 to 65.2 um, and about 44 of them would face the
       macro or its halo. The sign-off holds those pins.
     - high
     - The west-most column holds one macro, so the plan has 13 sites for
       12 bank macros: the three ramp banks in the west column pair, the
       nine bin banks in the other ten sites, two of them below the
       keep-out. The floorplan script stops when a macro or its halo stands
       in front of a frozen pin site.
     - the derivative's floorplan; ``make 1rw-floorplan-fault``, which puts
       ramp bank 2 in the west-most column's lower site; the sign-off's
       frozen check of ports, pins, pin order and outline against the 1.1
       final layout
     - fixed, shown in the release run at commit b9f88a9: the floorplan
       placed 12 bank macros in 13 sites, with the lower site of column 1
       closed by frozen pins and that of column 3 empty, and the sign-off's
       frozen check, which starts from a copy of the 1.1 final DEF without
       its memories (commit d88ff9c), found 0 changes in ports, pins, pin
       order and outline. In development ``1rw-floorplan-fault`` stops with
       ramp bank 2 and its halo (60.10 to 85.70 um) in front of 43 frozen pin
       sites, from ``s_prb_tdata[21]`` at 60.16 um to ``s_prb_tdata[63]`` at
       65.17 um. The development sign-off's frozen check had stopped before
       comparing, because the 1.1 final DEF names 1.x's memories, whose views
       the configuration does not read
   * - D2
     - The IR drop would exceed 3% on the 1.x grid. 1.2 read 2.62% on VDD
       with 17 mW of memories, and the derivative's thirteen are assumed at
       26 mW, so the same grid would give about 3.6%. Denser M5 and M6
       straps do not shorten the path from the pads through M8 and M9,
       where the portrait derivative's worst drop lay.
     - high
     - The grid is planned before layout and read at the first placement
       with the grid, before anything else changes. Wider M8 straps at a
       closer pitch with their M8-M9 vias, M7 at a quarter of 1.x's pitch,
       the memories' M5 at half of 1.x's, and the memories spread over
       both sites below the keep-out. M9, the supply pins and the bump map
       stay 1.x's. The estimate at placement counts each memory's Liberty
       power with the 2 mW, as the sign-off does.
     - the drop at the first placement with the grid (``make
       1rw-ir-place``) and the sign-off's ``ir`` check on the routed
       layout, per rail with the worst point
     - fixed, shown in the release run at commit b9f88a9: the sign-off on the
       routed layout read 20.3 mV (2.90%) on VDD at ``u_ramp.u_bank[0]``
       (10.52, 98.59) um and 13.5 mV (1.93%) on VSS at ``u_bins.u_bank[7]``
       (156.37, 73.34) um, at 76.46 mW with 68.32 mW in the memories. In
       development, at the first placement the estimate gave each memory its
       2 mW alone and read 1.38% on VDD, too low. Counted as the sign-off
       counts, the planned grid (twice 1.x's M8 straps, M7 at 2.7 um over the
       memories) reads 23.9 mV (3.41%) on VDD at run 2's placement, and with
       M8 at 2.0 um and 6 um the sign-off read 3.29% on run 2's routed
       layout, both at ramp bank 0. The built grid (that M8, M7 at 2.7 um
       over the core, the memories' M5 at 1.08 um) read 18.94 mV (2.71%) on
       VDD at ramp bank 0's pin (10.52, 98.59) um and 12.74 mV (1.82%) on VSS
       at bin bank 7's (156.37, 73.34) um at its first placement. The
       development sign-off, whose workload ran on a stand-in of the memory
       model, read 2.83% on VDD and 1.88% on VSS on the same routed layout,
       at 74.92 mW
   * - D3
     - The plan said the peak search reads a bin every cycle, but the
       released design reads one every two cycles. Read literally, bin k+1
       is compared before the best includes bin k: with 3 as the best so
       far, 5 at k and 4 at k+1, the report names k+1.
     - medium
     - The released schedule is kept (specification, Evaluation): bin k is
       requested in cycle 1 + 2k in ascending k, with bank and row counted
       beside k, and the nine-way selection is registered into the data
       register before the comparator takes it. The comparisons and the
       tie rule are 1.x's.
     - the release 1.5 bench unchanged on the derivative (``make
       1rw-bench``), with the peaks of ``test=delays`` and the ties of
       ``test=saturation``; ``test=bank_ends`` of the derivative bench; the
       sign-off's bench and gate-level runs
     - fixed, shown in the release run at commit b9f88a9: the sign-off's
       twelve runs of the release 1.5 bench passed on the RTL, and on the
       synthesized and the final netlist from three random starts and from
       all ones, with the project's memory model. At c36658a the twelve runs
       pass on the derivative with its memory model, and their 43 reports
       equal the model's. In ``saturation`` 43 bins share the highest metric
       and the report names the lowest, bin 652 (delay 2,773). All 19 runs of
       the derivative bench pass (17 at 8 lanes, the two gap runs at 4),
       ``bank_ends`` with peaks in the last words of banks 0, 6, 7 and 8
   * - D4
     - The spare reach on every cell is unclear for the pin channels. The
       band's channels are about 47 um long and closed at the north edge,
       and no group stands in them, so a hold buffer at a channel's north
       end lies about 45 um from the nearest group, beyond the ECO stage's
       reach of 33.5 um.
     - medium
     - The specification states a reach for each kind of region, from the
       ECO stage's 33.5 um: 16.75 um in the free rows, 33.5 um in pin
       channels and slivers, and no cell in the sliver behind bank 5, which
       is blocked. The grid's pitch follows from the reach (16.2 um),
       cover groups stand in the closed channels and other far places, and
       the spare check holds every logic cell to its region's bound, with
       no percentile.
     - ``scripts/check_spares.py --reach`` on the placed and the final
       layout; ``make 1rw-spare-check-fault``
     - fixed, shown in the release run at commit b9f88a9: on the final layout
       29,480 cells of the free rows lie within 16.6 um of a group, 3,287 of
       the pin channels within 32.5 um and 2 of the slivers within 25.2 um,
       the blocked sliver holds none, and 630 of 630 spares are untouched. In
       development, on run 2's placed layout the fault target drops the
       channel groups and fails with channel cells up to 57.8 um from a group
       (436 beyond the bound), and drops the grid group whose loss leaves a
       free-row cell farthest and fails at 30.1 um (31 beyond)
   * - D5
     - The memory model's X rules left out ``ce_in``. A model written ``if
       (ce_in)`` ignores an X on ``ce_in``, so an unreset enable would
       pass the X-propagation bench.
     - medium
     - The project's model of ``fakeram7_128x64`` makes every word X on an
       X on ``ce_in``, or on ``we_in`` or the address while ``ce_in`` is
       high, and drives ``rd_out`` X after every cycle that is not a read.
       Every bank enable comes from a register that resets, and each unit
       asserts that its enables are known after reset, which the four-state
       reset check evaluates.
     - ``make 1rw-model-test`` and ``make 1rw-model-fault``; the four-state
       reset check on the derivative (``make 1rw-xcheck``) and ``make
       1rw-xcheck-fault``
     - fixed, shown in the release run at commit b9f88a9: the four-state
       reset check on the routed netlist, with the project's model, passed
       with every control output known from reset cycle 8 to cycle 430. At
       c36658a the model's unit bench passes its 2,579 checks, and the fault
       copy, which ignores an unknown ``ce_in``, misses 256 of them. The
       reset check on the RTL passes in the same cycles. With the reset taken
       from the bin banks' enables it fails on ``u_bins.a_bank_enable_known``,
       while the outputs stay known in those cycles

Review of the low-power revision plan (release 1.7)
---------------------------------------------------

These cases were found by reading the plan of the revision with gated
memory clocks (specification, Release 1.7) against the requirements, the
revision's limits, the kit's ICG and memory Liberty views, the release 1.5
RTL and the released run records. Their numbers belong to this section.
Each state below names the run that shows it. The layout runs are recorded
in the run record of the low-power revision's layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - L1
     - The memory gates' enable paths fail once the tree is built, and no
       earlier stage shows it. In 1.5 the bin banks' ``bank_ce`` and the
       ramp's ``even_ce`` and ``odd_ce`` are logic, and the bin enables
       were already the tightest memory inputs. With ideal clocks the gate
       and the macro see the same arrival, so synthesis and placement hide
       the gate's delay d. At the tree the enable keeps 30 + 50 - d - s
       under the 30 ps tap floor, and an x1 gate on the macro's 25 fF clock
       pin has d of the order of 100 ps at SS, and a slew outside the
       macros' 0.227 ns range. The plan also called the 1.x taps balanced;
       they are chosen for the least hold violation under the floor.
     - high
     - The gate is ``ICGx4_ASAP7_75t_R``, chosen from the kit's tables at
       SS before the patch (specification, Release 1.7, Memory clock
       gates). Every memory enable is computed a cycle ahead and taken from
       a register beside its gate, with no latency change at the ports. The
       gates and their enable registers are placed by query beside the
       macro's clock pin and fixed before the tree. The tap stage taps the
       gate's clock pin with 1.x's rule and counts its enable among the
       memory's inputs for the floor.
     - ``make lp-memory-clocks`` at the first tree and on the final layout,
       beside the spare base's; ``make lp-memory-clocks-fault``, which swaps
       bin bank 0's gate to the x1 gate; the sign-off's ``slack`` check
     - fixed, shown in the release run at commit 4fa2400, whose final
       layout is the development build's file, and in development (run
       record of the low-power revision's layout): at the first tree every gate enable kept at
       least 483.5 ps of setup and 120.0 ps of hold with propagated clocks,
       where the spare base's bin enables kept 10.9 to 41.7 ps. The gate's
       delay was 79 to 96 ps and the rising slew at every memory clock pin
       76.7 to 77.9 ps at SS. On the final layout the gate enables kept at
       least 455.8 ps of setup, and the sign-off read +12.3 ps setup and
       +10.0 ps hold over the whole layout. With the x1 gate the slew at bin
       bank 0's pin was 289.9 ps and the check failed. The 30 ps floor no
       longer binds: every memory input and gate enable had more than
       280 ps, so the hold violation alone chose each tap
   * - L2
     - The ramp's access rate was half the true figure. A window carries 8
       counted PRB symbols, not 4, so each ramp macro takes 2 x 137 edges x 8
       in about 35,090 cycles, 6.2%, not 3%. The gated clock pins then take
       about 2.0 mW, and the revision should read about 27.5 mW, not 29 to
       31 mW. A measured duty twice the plan's would be taken for a gating
       fault.
     - medium
     - Rates and estimate corrected in the specification (Release 1.7,
       Power estimate); the goal is 30 mW, which a free-running memory
       clock would miss.
     - the workload's edge count for each memory clock (``make
       lp-edges``) beside the specification's rate; the sign-off's power
     - fixed, shown in the release run at commit 4fa2400 (26.67 mW, the
       goal's check passed) and in CI at commit 12131a0: over the
       workload's 248,688 cycles the
       history's clocks had 17,536 edges each (12.49% within a window),
       each bin bank 7,884 (4.99% within a window, 9.99% in the peak
       search) and the ramp macros 9,316 and 9,280 (6.25% and 6.22%), each
       equal to its accesses. The sign-off read 26.67 mW at TT, 19.19 mW of
       it in the memories (the spare base: 52.74 and 45.29 mW)
   * - L3
     - A gate left open passes every functional check. A gate whose enable
       is tied high, or taken from a wider signal such as ``ce | we``, adds
       edges only with the macro's enable low. The RTL never reads
       ``rd_out`` after them, so every bench run passes and only up to
       3.03 mW a pin shows it.
     - medium
     - Each wrapper asserts that with ``scan_en`` low every rising edge at
       the macro's clock pin comes with the enable high. The workload
       prints each memory clock's edges beside its accesses. Fault copies
       hold gates open and must fail the bench.
     - ``make lp-gate-faults`` (single-port gates a cycle late, a cycle
       early and held open, the history's read gate held open, the odd ramp
       macro's next-cycle enable held high); ``make lp-edges`` and ``make
       lp-edges-fault``
     - fixed, shown in CI at commit 12131a0: every fault copy fails the
       workload,
       the held-open ones on the wrapper assertions and the next-cycle
       enable on ``a_macro_enable_ahead``. Built without assertions, the
       history's held-open read gate and the next-cycle enable held high
       passed the whole workload in runs made by hand, as the case says. The edge counts' fault
       copy fails on the history's ``rclk``, 248,688 edges against 17,536
       accesses. The sign-off's mutant runs simulate a netlist of the RTL
       without its assertions, so its draw keeps the next-cycle enable held
       high as a survivor (verification plan, Release 1.7)

Faults of the ports in reset (release 1.8)
------------------------------------------

These cases were found at the ports of the revision to integrate
(``rim_lp``), of the 1.6 derivative (``rim_1rw``) and of ``rim_lp`` with
``LANES`` = 4, against the requirements ("no port accepts a transfer while
the logic behind it is in reset"; 4 to 8 lanes) and the interface's Reset
and AXI4-Lite rules. Their numbers belong to this section. The repair is
in the specification, Release 1.8; the runs are in the verification plan,
Release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - R1
     - A write cut by a reset between its AW and its W corrupts the next
       write. The slave took the AW of a METRIC_THRESHOLD write alone,
       the reset cleared it, and the W that the master still owed was
       taken after the reset and paired with the AW of the next write:
       POWER_THRESHOLD read the cut write's data and every later write
       landed one behind. The mirror order wrote the next write's data
       into METRIC_THRESHOLD.
     - high
     - The slave takes both halves of a write in one cycle: AWREADY and
       WREADY rise together only once both valids are offered, so it
       never holds half a write across a reset. Keeping the owed half
       through the reset was not chosen, since a reset from an unknown
       start cannot tell an owed half from none.
     - the bench's ``reset_cut`` run (28 cuts, both orders) in ``make
       lp-bench`` and ``make 1rw-bench``; ``make reset-bench-fault`` on
       the copies without the repair
     - fixed on ``rim_lp`` and ``rim_1rw``; open on the layouts of
       releases 1.1 to 1.5
   * - R2
     - Every port takes a transfer in the first cycle of its domain's
       reset. Each ready is a register that the domain's reset register
       clears, so it still held the value computed before the reset: a
       sample beat and a PRB beat were taken 2 ``clk`` cycles after
       ``rst_n`` fell, and an AR, AW or W at the first ``axil_clk`` edge
       of the AXI4-Lite domain's reset, and each was then dropped.
     - medium
     - Each ready's next value is cleared with the value that its
       domain's reset register takes at the next edge.
     - the bench's check of transfers in reset, in every run, and its
       ``reset_offer`` run; ``make reset-bench-fault``
     - fixed on ``rim_lp`` and ``rim_1rw``; open on the layouts of
       releases 1.1 to 1.5
   * - R3
     - ``LANES`` of 5, 6 or 7 elaborates and lints with no message into a
       block whose correlation lanes are undriven, paced at one beat a
       cycle.
     - low
     - The correlation bank's generate has a branch for any other
       ``LANES`` that calls ``$fatal``.
     - ``make reset-lanes`` and ``make reset-lanes-fault``
     - fixed on ``rim_lp`` and ``rim_1rw``; the frozen RTL of releases
       1.1 to 1.5 has no check
