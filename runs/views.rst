Hand-off views and their checks
===============================

The hand-off views are written by ``make views`` from the signed-off final
layout (``6_final.odb``, its DEF and GDS), which they read and never
rebuild. ``make views-check`` reads every view back. These are the runs that
decided how the views are made, with the figures of the last run of
``make views views-check`` and ``make views-check-faults`` on that layout
(sign-off figures from ``signoff run signoff/rim.toml --only slack --out
build/signoff/views-slack``, which ``views-check-sdc`` runs itself when the
layout or the constraints change).

Constraints that stand alone
----------------------------

The project's constraints source the sign-off command's script and take
each clock's port budgets from ``at_mean_arrival``, so no timer outside
this machine could read the SDC that was handed off. ``make views`` now
resolves them into plain SDC. ``flow/views_sdc.tcl`` runs the constraints
in a Tcl interpreter in which each SDC command writes itself out with its
arguments resolved, keeps their comments, and leaves out ``source`` and the
variables.

Port budgets count from the mean clock arrival at the registers. We measure
that arrival as sign-off does: the rising-edge flip-flops of each clock,
without the memories and clock gates, each at the middle of its early and
late arrival (``flow/views_latency.tcl``, one OpenSTA session a corner, on
the hand-off netlist and SPEF). The means equal sign-off's figures, and at
each corner the nearest register is the one that sign-off picks.

Sign-off picks its reference register at each corner alone, but an SDC
handed off has to serve every corner. The SDC therefore names the register
whose arrival is nearest the mean at all three corners, as
``-reference_pin``:

.. list-table:: Reference registers (ps)
   :header-rows: 1

   * - Clock
     - Register
     - Mean SS / TT / FF
     - Largest distance
   * - ``clk``
     - ``u_rsum.square_q[0][28]$_DFF_P_``
     - 190.5 / 138.9 / 110.0
     - 0.184
   * - ``axil_clk``
     - ``u_axil.g_power[0].value[2]$_SDFF_PP0_``
     - 182.7 / 132.5 / 103.6
     - 0.220

A port path's slack can thus differ from sign-off's by up to 0.22 ps.

``make views-check-sdc`` times the hand-off netlist, SPEF and SDC with the
kit's libraries and the memories' Liberty in OpenSTA, one corner a session,
and compares the result with sign-off's report:

.. list-table:: Worst slack, hand-off views against sign-off (ps)
   :header-rows: 1

   * - Mode
     - Check
     - Views
     - Sign-off
     - Gap
   * - func
     - setup at SS
     - 27.038
     - 27.038
     - 0.000
   * - func
     - hold at FF
     - 7.660
     - 7.660
     - 0.000
   * - shift
     - setup at SS
     - 3,599.931
     - 3,599.871
     - 0.060
   * - shift
     - hold at FF
     - 7.660
     - 7.660
     - 0.000

The shift setup path starts at ``m_rpt_tready``, so it carries the
reference register's distance from the mean. The target fails when a gap
exceeds 1 ps, when a figure is missing, when sign-off's report timed
another DEF than the views', or when ``check_setup`` reports anything. It
also turns on the timer's recovery, removal and gated-clock checks, as
sign-off does, because those are switches of the timer and not SDC.

Reference register from release 1.4
-----------------------------------

The portrait derivative's first ``make portrait-views`` failed the SDC
check on shift setup at SS: the views gave 3,564.491 ps against sign-off's
3,565.622 ps, 1.131 ps apart. The worst shift path starts at
``m_rpt_tready`` and counts from the reference register. The views named
``u_corr.rec_data[57]``, whose middle arrival at SS lay 0.06 ps from the
mean, and sign-off took ``u_corr.beat_q[35]`` at SS. The two registers'
middles differ by 0.06 ps, but their late arrivals differ by 1.1 ps, since
``rec_data[57]`` sits behind a clock gate and its early and late arrivals
lie further apart. The views had chosen it because ``beat_q[35]`` lies 3 ps
from the mean at FF.

We compared sign-off's reference register with the register nearest the
mean by middle arrival, from the views' own latency files, for func and
shift at all three corners of 1.2, the grade and the derivative: the two
agree in all 18 cases. ``flow/views_latency.tcl`` now also writes each
register's early and late arrival, and ``flow/views_sdc.tcl`` names the
register whose late arrival at SS and early arrival at FF (where setup and
hold are signed off) lie nearest those of sign-off's register at that
corner. A first attempt that ranked by the distance of the early and late
arrivals to their means moved the 1.2 and grade gaps to 0.64 and 0.68 ps,
and was replaced.

.. list-table:: Largest gap between views and sign-off (ps), same layouts
   :header-rows: 1

   * - Views
     - Midpoint ranking (1.3)
     - Sign-off's register at SS and FF
   * - 1.2 (``make views views-check``)
     - 0.026
     - 0.000
   * - 1.2 GHz grade (``make grade-views``)
     - 0.019
     - 0.005
   * - portrait derivative (``make portrait-views``)
     - 1.131 (fails)
     - 0.029

Shift needs other clock-gate views in OpenSTA
---------------------------------------------

With the kit's own sequential views, OpenSTA stops the rising clock at
every clock gate in shift. The kit's gates give the falling GCLK arc the
condition ``(ENA) + (!ENA * SE)`` and the rising arc none. With
``scan_en`` held at 1 that condition is true, and OpenSTA then turns off
the arc without a condition, which is the rising one. In shift this leaves
the gated registers unclocked:

.. list-table:: Shift with the kit's clock-gate views (ps, not judged)
   :header-rows: 1

   * - Check
     - Kit's views
     - Gate views
   * - setup at SS
     - 4,173.806
     - 3,599.931
   * - hold at FF
     - 10.851
     - 7.660
   * - ``check_setup``
     - 6,985 unconstrained endpoints
     - clean

``scripts/views_icg_liberty.py`` writes run-time copies of the kit's
sequential views without that one condition (10 clock gates a file, under
``build/views/work/liberty``). Shift is judged with them, and func with the
kit's views as they are. An SoC team that times the macro in shift with
OpenSTA needs the same change. Sign-off times the gated registers in shift too.

Parasitics from OpenROAD's extraction
-------------------------------------

The first comparison missed by 6.5 ps. The SPEF came from the layout tool's
own extraction, while sign-off extracts with OpenROAD from the final DEF.
The layout tool's extraction gives 11% more wire capacitance. The views now
extract as sign-off does, with OpenROAD from ``6_final.def`` and the
platform's via resistances (the technology LEF has none), and the SPEF
equals sign-off's apart from its date line. The "before" slacks come from a
trial OpenSTA session on the former SPEF with the project's constraints.

.. list-table:: SPEF before and after (func)
   :header-rows: 1

   * - Figure
     - Layout tool's extraction
     - OpenROAD's extraction
     - Sign-off
   * - Wire capacitance
     - 28.039 pF
     - 25.249 pF
     - 25.249 pF
   * - Setup at SS
     - 20.532 ps
     - 27.038 ps
     - 27.038 ps
   * - Hold at FF
     - 8.541 ps
     - 7.660 ps
     - 7.660 ps

The timing models were then rewritten on the new SPEF, from the functional
hand-off SDC without its driving cell and with ``scan_en`` free. The model
sessions report setup +26.9, +187.2 and +242.2 ps and hold +5.9, +1.1 and
-1.1 ps at SS, TT and FF. These are not sign-off figures. An OpenSTA
session with the model's constraints finds the FF hold of -1.05 ps on the
input ``s_smp_tdata[175]`` to
``u_corr.beat_q[175]``, timed with no driver at the port. With the
specified BUFx2 driver, sign-off's FF hold is +7.7 ps. The model keeps it
as a hold arc that the top meets with its own driver.

Checks and the faults they catch
--------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What is checked
   * - ``views-check-gds``
     - One top cell ``rim`` on the die's outline; every cell of the final
       DEF placed as often as there, with its own shapes; the memories
       present and empty; one label a port and supply pin
   * - ``views-check-lef``
     - Size and class; every RTL port a pin of its direction, with the
       layout's shapes, on the floorplan's layer and edge within 0.1 um;
       VDD and VSS on M9 as drawn; M1-M4 obstructions cover the die less
       the 25 x 25 um keep-out and nothing lies in it; M5-M7 cover the die;
       M8 obstructions are the layout's 22 straps; nothing on M9 but the
       supply pins
   * - ``views-check-liberty``
     - At each corner: every RTL port a pin of its direction; ``clk`` and
       ``axil_clk`` the only clock pins; setup and hold against one clock
       at every read input, and the latest and earliest clock-to-output at
       every output driven by logic; none at the ports that the sign-off
       configuration lists as unread or constant; each faster corner's
       clock-to-output below the slower one's
   * - ``views-check-netlist``
     - Ports equal the RTL's; every instance of the final DEF but tap,
       fill and decap cells, with its cell; the Vt counts equal; every net
       joins the same pins as in the layout
   * - ``views-check-spef``
     - At each corner: OpenSTA annotates every driver that has a load;
       every net's resistors join all its pins; the nets join the
       netlist's pins
   * - ``views-check-sdc``
     - Plain SDC only, and the comparison above

The Liberty check's ports without arcs are ``s_axil_awaddr[1:0]``,
``s_axil_araddr[1:0]`` and ``s_axil_bresp``. It also reports that
``scan_in[15:13]`` and ``scan_out[15:12]`` have their arcs against
``axil_clk``, although their budget counts from ``clk``, because those
chains run through the AXI4-Lite registers.

The netlist has 32,672 instances, of which 32,664 are standard cells:
16,236 LVT (49.7%), 6,302 SLVT (19.3%) and 10,126 RVT (31.0%), equal to the
final layout. The latest clock-to-output in the models is 162.6, 111.1 and
81.2 ps at SS, TT and FF.

``make views-check-faults`` plants each fault in a copy of the views under
``build/views-dev/faults/`` (``make views-fault-NAME`` for one) and
requires its check to fail with the line below. All 10 were caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Failing line
   * - ``lef-moved-pin``
     - ``s_smp_tdata[0]`` moved 1 um north
     - ``lef check: pin s_smp_tdata[0] at {M4 {0.0 4.264 0.084 4.288}}, the
       layout has {M4 {0.0 3.264 0.084 3.288}}``
   * - ``lef-keepout``
     - a 2 x 2 um M3 obstruction in the keep-out
     - ``lef check: obstruction on M3 at 150.0 100.0 152.0 102.0 lies in the
       keep-out``
   * - ``liberty-missing-arc``
     - the setup arc of ``s_smp_tdata[5]`` out of the slow model
     - ``liberty check: port s_smp_tdata[5] has no setup hold arcs against
       one clock (found: clk {hold 1})``
   * - ``spef-cut-net``
     - one resistor of net ``scan_out[8]`` out of the slow SPEF
     - ``spef check: 1 nets whose resistors leave a pin apart: scan_out[8]``
       (OpenSTA's annotation also reports two drivers partly unannotated)
   * - ``netlist-cut-net``
     - one scan input moved to a net of its own
     - ``netlist check: 1 nets of the layout are not joined so in the
       netlist (u_axil._0026_), and 1 nets of the netlist not in the
       layout``
   * - ``netlist-vt``
     - one BUFx2 from RVT to LVT
     - ``netlist check: RVT: 10125 in the netlist, 10126 in the layout``
   * - ``sdc-sources-script``
     - the project's functional constraints as the hand-off SDC
     - ``sdc check: .../rim_func.sdc:39: source is no plain SDC command``
   * - ``sdc-setup-gap``
     - setup uncertainty 29 ps instead of 27
     - ``sdc check: func setup at slow: 25.038 ps against sign-off's 27.038
       ps, -2.000 ps apart``
   * - ``sdc-missing-figure``
     - sign-off's report without its shift hold figure
     - ``sdc check: sign-off report has no hold_slack_shift_FF_ns``
   * - ``gds-missing-cell``
     - the cell ``BUFx2_ASAP7_75t_R`` out of the GDS
     - ``gds check: no cell BUFx2_ASAP7_75t_R, which the layout places 2334
       times``

Run times with ``THREADS=4``: ``make views`` from an empty
``build/views`` and ``make views-check`` took 5 min 47 s together, 2 min
20 s of it the sign-off slack run. ``make views-check`` alone takes 1 min
30 s, and ``make views-check-faults`` 2 min 7 s.

Views of the derivative with single-port memories
-------------------------------------------------

``make 1rw-views`` writes the views of the derivative with thirteen
``fakeram7_128x64`` memories into ``build/1rw/views`` and checks them as
``make views-check`` does, then holds the LEF to the 1.2 LEF's outline and
pin order. We ran it with ``THREADS=4`` on a copy of a development build
of the derivative's final layout (DEF MD5 80861bd9...), which was not
signed off, so its figures are not the release's.

The first run stopped at sign-off's slack figures, which the SDC check
compares with::

  ERROR slack        0 of 1 items passed, 6 s
          error run: mode func: there is no file constraints/rim_1rw_func.sdc

The derivative's configuration names constraints of its own, whose memory
derate names ``fakeram7_128x64``, and the work tree of that run did not
yet have them. The views, however, had been written from the 1.125 GHz
constraints, which name the 1.x memories. The views of the derivative now
take its own constraints. Before that run, the timer sessions of the views
had been changed to read the Liberty of the memories that ``RIM_MACROS``
names (1.x's two unless a layout names others) instead of the 1.x
memories by name. The 1.2 views built again from the release 1.5 layout
came out identical: LEF, netlist, both SDC files and the three timing
models.

The second run passed every check in 8 min 34 s, the sign-off slack run
included:

.. list-table:: Worst slack, the derivative's views against sign-off (ps)
   :header-rows: 1

   * - Mode
     - Check
     - Views
     - Sign-off
     - Gap
   * - func
     - setup at SS
     - 23.150
     - 23.150
     - 0.000
   * - func
     - hold at FF
     - 8.321
     - 8.321
     - 0.000
   * - shift
     - setup at SS
     - 3,538.197
     - 3,538.160
     - 0.037
   * - shift
     - hold at FF
     - 8.321
     - 8.321
     - 0.000

- The GDS has 74,664 standard cells of 239 kinds and 616 pin labels, and
  the 13 memories as black boxes.
- The LEF is 166.914 x 111.51 um with 332 pins on M4 on the west edge,
  282 on M5 on the south edge and 36 M8 straps as obstructions. Its
  outline and the order of its pins along each edge equal the 1.2 LEF's.
  A copy with ``s_smp_tdata[0]`` and ``s_smp_tdata[1]`` swapped failed on
  the west edge, and a copy one site wider (166.968 um) failed on the
  outline.
- The netlist has 33,535 instances, 33,522 of them standard cells (LVT
  57.9%, SLVT 11.1%, RVT 31.0%).
- The latest clock-to-output of the timing models is 191.9, 124.7 and
  86.7 ps at the slow, typical and fast corner.
- The SPEF has 38,101 nets of two or more pins and 31.207 pF in all.

Estimates and what was not checked
----------------------------------

- The memories have a typical view only. Every memory path in the slow,
  typical and fast models, and in the slack figures above, uses it with
  twice the cells' derate, so those figures are estimates.
- The static IR drop (2.58% on VDD, 2.38% on VSS) rests on the assumed bump
  map of the sign-off configuration and is an estimate. No view carries it.
- The GDS check counts cells, their shapes and the labels. It does not run
  DRC or LVS on the view, which is the signed-off GDS copied as it is.
- The LEF has no antenna figures, because the kit has no antenna rules.
- The Liberty check finds the arcs and the corners' order. It does not
  compare the models' values with flat timing of a top.
- The three SPEF files carry the same wires, as ASAP7 has one set of
  extraction rules.
- The shift comparison uses the run-time clock-gate views described above,
  not the kit's views as they are.

On the release 1.6 layout
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``make 1rw-views THREADS=4`` again at commit c8099f0, the release
commit of 1.6, on the derivative's final layout built there from an empty
build folder (DEF MD5 ae6e0e28..., the same file as the release run's and
the development build's). Every check passed in 9 min 40 s:

.. list-table:: Worst slack, the derivative's views against sign-off on the release layout (ps)
   :header-rows: 1

   * - Mode
     - Check
     - Views
     - Sign-off
     - Gap
   * - func
     - setup at SS
     - 15.595
     - 15.595
     - 0.000
   * - func
     - hold at FF
     - 9.802
     - 9.802
     - 0.000
   * - shift
     - setup at SS
     - 3,560.740
     - 3,560.810
     - -0.070
   * - shift
     - hold at FF
     - 9.802
     - 9.802
     - 0.000

- The GDS has 74,457 standard cells of 231 kinds and 616 pin labels, and
  the 13 memories as black boxes for the memory vendor's GDS.
- The LEF is 166.914 x 111.51 um with 332 pins on M4 on the west edge and
  282 on M5 on the south edge, obstructions on M1 to M8 with M1 to M4
  open over the keep-out, and 36 M8 straps. Its outline and the order of
  its pins along each edge equal the 1.2 LEF's, and the copies with two
  sample pins swapped and one site wider failed the comparison.

On the release 1.8 layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 replaced the derivative's layout. We ran ``make 1rw-views
THREADS=4`` in the build folder of the release 1.8 run, from its clone at
commit 37c751b, on the signed-off final layout (DEF MD5 29befe49..., the
file that ``make 1rw-signoff`` signed off there). The commits after
37c751b up to 7e49fa0 change documents and run records only, so the views'
scripts are the same. The views read the final database and did not
rebuild the layout. The 1.2 LEF that the comparison takes as reference was
written in the same run from the ECO layout of that build. Every check
passed in 7 min 57 s, with nothing else on the machine. The sign-off's
slack run for the SDC comparison (``build/signoff/1rw-views-slack``)
passed its 36 items in 215 s. The SDC comparison::

  mode   corner check    views (ps)     sign-off  gap (ps)
  func   slow  setup        16.736       16.737    -0.000
  func   fast  hold          8.608        8.608    -0.000
  shift  slow  setup      3558.581     3558.718    -0.137
  shift  fast  hold          8.608        8.608    -0.000
  sdc check: PASS

- The GDS has 74,715 standard cells of 229 kinds and 616 pin labels, and
  the 13 memories as black boxes for the memory vendor's GDS.
- The LEF is 166.914 x 111.51 um with 332 pins on M4 on the west edge and
  282 on M5 on the south edge, obstructions on M1 to M8 with M1 to M4
  open over the keep-out, and 36 M8 straps. Its outline and the order of
  its pins along each edge equal the 1.2 LEF's, and the copies with two
  sample pins swapped and one site wider failed the comparison.
- The Liberty models give the latest clock-to-output of ``clk`` as
  186.7 ps at slow, 121.5 ps at typical and 84.2 ps at fast; 348 of 422
  inputs have a setup check against ``clk`` and 71 against ``axil_clk``.
- The netlist has 33,101 standard cells (LVT 58.2%, SLVT 10.8%, RVT
  31.0%) and the layout's 37,751 nets of two or more pins.
- Each SPEF file annotates those 37,751 nets, 31.180 pF in all.

The notes of Estimates and what was not checked hold for these views, but
the drop figures there are the 1.x macro's; the derivative's 1.8 layout
reads 2.91% on VDD and 1.92% on VSS (run record, Sign-off of the routed
layout, Release 1.8).
