The reset repair's layouts
==========================

Release 1.8 repairs the ports in reset of the configurations built from
the release 1.5 copy (specification, Release 1.8), so the revision to
integrate (``rim_lp``) and the derivative with single-port memories
(``rim_1rw``) are laid out anew from the repaired RTL, with their
releases' flows. This record covers each layout run of the release that
decided something. The development runs used the development build
``build`` at the commit named; routed figures come from the sign-off
command on the extracted layout.

Run 1: both layouts from the repaired RTL
-----------------------------------------

At commit 29c02aa (the RTL patch, before the bench patch), ``make
1rw-final THREADS=4`` and, after the 1.125 GHz layout it reads its
footprint from, ``make lp-final THREADS=6`` built both layouts from
synthesis. The 1.125 GHz layout rebuilt in the same build kept its
release's final DEF (``signoff/releases.sha256``), and the derivative's
final DEF no longer matched its release 1.6 sum, as the changed RTL must
give.

``signoff run --only slack,electrical`` on each:

* ``rim_1rw`` (``build/signoff/1rw_slack``): both checks passed, setup
  +18.4 ps and hold +8.3 ps (release 1.6: +15.6 and +9.8 ps).
* ``rim_lp`` (``build/signoff/lp_slack``): slack passed at +15.4 ps setup
  and +8.8 ps hold, and electrical failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_smp_tvalid

The revision's sequencer reads ``s_smp_tvalid`` at the pin for the next
cycle's PRB take, through two gates (an AND2 and an AND5). Reading the
port's net stage by stage showed the cause: after the floorplan's sizing
(``3_4_place_resized``) the port drove one buffer, ``rebuffer680``, which
had taken the place of the port's input buffer, and the repair after
placement (``3_6_place_repair_timing``) removed it for setup slack, so the
port met the two gates directly from then on. ``s_prb_tvalid``,
``s_axil_awvalid`` and ``s_axil_wvalid`` kept their buffers.

Run 2: the port buffers held through the repair after placement
---------------------------------------------------------------

``flow/port_buffers.tcl``, the revision's hook before the repair after
placement, holds dont_touch each buffer that stands alone on an input
port's net or drives an output port and is not dont_touch already, and
``flow/port_buffers_release.tcl`` releases them after the repair (commit
ce796ce). A first try released the scan outputs' drivers too, which are
dont_touch from the scan stitch on, and the scan order stage then stopped;
the hook now leaves those alone. ``make lp-final THREADS=6`` from the
floorplan took 2 min 59 s; the hook held 574 buffers and released them
after the repair.

``signoff run --only slack,electrical`` (``build/signoff/lp_slack``): both
passed, setup +20.3 ps and hold +8.9 ps (release 1.7: +12.3 and
+10.0 ps). Final DEF MD5 39bfadea...

The derivative needed no change; its run 1 layout stands.

Run 3: the derivative's memory clock buffers off the open rail ends
-------------------------------------------------------------------

The release run at commit cf165af built the same two layouts (the
revision's final DEF is run 2's file) and failed the derivative's drop
check: VDD 3.0566% (21.4 mV, at most 3%) at
``u_ramp_u_bank_1__u_sram_u_macro_clock_buffer`` (21.222, 87.21) (run
record, Sign-off of the routed layout, Release 1.8). The sign-off's VDD
voltages (``build/signoff/rim_1rw/ir/VDD.voltage.csv``) along the rail at
y = 87.21 fall from 21.4 mV at x = 20.95 to 16.35 mV at x = 24.7, where the
stripe at x = 24.25 meets it, while the rails at y = 86.13 and 87.75 read
14.3 and 15.1 mV over the same span. The VDD vias from the rails up to the
grid show why: the stripe at x = 18.85 stops at y = 85.6, below the ramp
memories' halo, so each rail from y = 86.1 to 89.9 between the halo and
x = 24.25 is fed from its east end only. The tap stage had put the memory
clock buffers of ramp banks 0, 1 and 2 (``BUFx4f``, tapped from
``clknet_leaf_1_clk``) at the tapped leaf's cell nearest the memories, in
three rows at x = 21.006, the open ends of those rails, beside the leaf
buffer ``clkbuf_leaf_5_clk`` (``BUFx12f``). Release 1.6's layout read
2.90% at ramp bank 0's supply pin; this one read 20.3 mV (2.91%) there.

Fix (commit 37c751b): with ``RIM_TAP_BUFFER_AT_VIA`` (``flow/1rw.mk``),
each tap trial and the chosen tap move the memory's clock buffer to the
nearest of the 3,748 points where a VDD follow-pin rail meets a via up to
the stripes, and the legalizer places it there. Without the setting the
stage is unchanged, so the other layouts keep their files. ``make
1rw-final THREADS=4`` in development from the floorplan took 2 min 12 s;
the three ramp buffers left the open rail ends, and ``signoff run --only
slack,electrical`` (``build/signoff/1rw_slack2``) passed at +16.7 ps setup
and +8.6 ps hold. The release build rebuilt the same final DEF (MD5
29befe49...) with six threads.

``make 1rw-signoff THREADS=6 SIGNOFF_ARGS=--record`` in the release build
then gave SIGNOFF PASS for ``rim_1rw``: VDD 2.9053% (20.3 mV, at ramp bank
0's supply pin, as in release 1.6), VSS 1.9233%, setup +16.7 ps, hold
+8.6 ps, 76.45 mW, mutants 29 of 30 and 20 of 20 (run record, Sign-off of
the routed layout, Release 1.8).

Leakage of the signed-off layouts
---------------------------------

After the release run, ``make -o lp-final lp-leakage`` and ``make -o
1rw-final 1rw-leakage`` in the release build (its clone at commit
37c751b) read the leakage at TT with no activity from the signed-off
databases: the router's database (``5_3_fillcell``), before the Vt
recovery, and the final database (``6_final``), after it. ``-o`` keeps
make from rebuilding the layouts, so the targets read the files that the
sign-off read; their final DEFs had the release run's MD5s, 39bfadea...
and 29befe49.... Each target took 6 s. The leakage column of
``report_power`` (``build/lp/power/`` and ``build/1rw/power/``), in mW:

.. list-table:: Leakage at TT, no activity (mW)
   :header-rows: 1

   * - Layout, stage
     - Sequential
     - Combinational
     - Clock
     - Memories
     - Total
     - Standard cells
   * - ``rim_lp``, routed (``5_3_fillcell``)
     - 0.0157
     - 0.0565
     - 0.0010
     - 1.0312
     - 1.1044
     - 0.0732
   * - ``rim_lp``, final (``6_final``)
     - 0.0157
     - 0.0317
     - 0.0010
     - 1.0312
     - 1.0796
     - 0.0484
   * - ``rim_1rw``, routed (``5_3_fillcell``)
     - 0.0169
     - 0.0657
     - 0.0011
     - 1.6757
     - 1.7593
     - 0.0836
   * - ``rim_1rw``, final (``6_final``)
     - 0.0169
     - 0.0370
     - 0.0011
     - 1.6757
     - 1.7306
     - 0.0549

The recovery changes only combinational cells' leakage: 56.5 to 31.7 uW
in the revision and 65.7 to 37.0 uW in the derivative. The revision's
standard cells leak 73.2 and 48.4 uW against release 1.7's 83.4 and
57.1 uW, with 721 fewer placed cells and SLVT at 9.8% against 13.0%; the
derivative's 83.6 and 54.9 uW against release 1.6's 84.8 and 56.6 uW.
