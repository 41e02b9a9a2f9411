# RELEASE 1.7: THE LOW-POWER REVISION'S LAYOUT
# The revision's RTL (the copy under build/lp/src) synthesized by the frozen design's script with the
# 1.125 GHz constraints, and laid out as the spare base is: in the 1.125 GHz footprint with 1.1's
# macro sites, spare groups after global placement, and each memory clock gate fixed beside its
# memory's clock pin. It runs the flow of tools/flow.mk in a work tree of its own.
LP_VARIANT := lp
LP_SDC := constraints/rim_func.sdc
LP_SIGNOFF := signoff/rim_lp.toml
LP_LIMITS := signoff/rim_lp.limits.toml
LP_RESULTS := $(LP_BUILD)/results/asap7/rim/$(LP_VARIANT)
LP_FOOTPRINT := build/flow/floorplan/plan.json
LP_RECORD := $(LP_BUILD)/spares.tsv

LP_MAKE = $(MAKE) --no-print-directory -f Makefile THREADS=$(THREADS) FLOW_BUILD=$(LP_BUILD) \
  FLOW_VARIANT=$(LP_VARIANT) FLOW_SDC=$(LP_SDC) FLOW_CONFIG=flow/lp.mk \
  FLOW_SIGNOFF=$(LP_SIGNOFF) FLOW_LIMITS=$(LP_LIMITS) \
  FLOORPLAN_SCRIPT=flow/floorplan_lp.py FLOORPLAN_ARGS="--footprint $(LP_FOOTPRINT)" \
  FLOORPLAN_INPUTS="$(LP_FOOTPRINT) flow/floorplan.py flow/floorplan_grade.py flow/floorplan_1rw.py flow/floorplan_1rw.tcl" \
  PLACE_INPUTS="flow/lp_memory_gates.tcl flow/spare_global_place.tcl flow/spares.tcl flow/spare_cover.tcl \
    flow/port_buffers.tcl flow/port_buffers_release.tcl" \
  CTS_INPUTS="flow/spare_post_cts.tcl" CHECK_FLOORPLAN_ARGS="--signoff $(LP_SIGNOFF) --memory-gates" \
  RTL_FILES="$(LP_RTL_FILES)" CHECKS_BUILD=$(LP_BUILD)/checks

.PHONY: lp-synth lp-floorplan lp-place lp-early lp-timing lp-picture lp-cts lp-grt lp-route lp-vt lp-final \
  lp-check-floorplan lp-check-layout lp-spare-check-fault lp-memory-clocks lp-memory-clocks-fault lp-leakage \
  lp-picture-floorplan lp-quick lp-signoff lp-equivalence lp-equivalence-fault

lp-synth: $(LP_SRC)/patched
	$(LP_MAKE) synth
	test "$$(grep -c '^ *ICGx4_ASAP7_75t_R ' $(LP_BUILD)/synth/rim.v)" = 9

lp-floorplan lp-place lp-early lp-timing lp-picture lp-cts lp-grt lp-route lp-vt lp-final: lp-%: $(LP_SRC)/patched $(LP_FOOTPRINT)
	$(LP_MAKE) $*

# EQUIVALENCE OF THE PLACED NETLIST
# The project's proof of the placed, stitched and repaired netlist against the revision's RTL, with
# its synthesis stages as hints, and the same proof failing on a netlist with one gate's inputs
# swapped.
lp-equivalence lp-equivalence-fault: lp-%: $(LP_SRC)/patched $(LP_FOOTPRINT)
	$(LP_MAKE) $*

# SPARE CHECKS
# The floorplan and scan checks of the 1.125 GHz layouts, then the spares against their record,
# with every logic cell held to the reach of its region (free rows, pin channels, slivers) and none
# in the blocked sliver.
LP_REACH := $(shell sed -n 's/^export RIM_SPARE_REACH *= *//p' flow/lp.mk)
LP_SPARE_CHECK = python3 scripts/check_spares.py check --record $(LP_RECORD) --plan $(LP_BUILD)/floorplan/plan.json \
  --lef $(FLOOR_LEFS) --reach $(LP_REACH)

lp-check-floorplan: $(LP_SRC)/patched $(LP_FOOTPRINT)
	$(LP_MAKE) check-floorplan
	$(LP_SPARE_CHECK) --def $(LP_RESULTS)/3_place.def

lp-check-layout: lp-final
	$(LP_MAKE) check-layout
	$(LP_SPARE_CHECK) --def $(LP_RESULTS)/6_final.def

# A copy of the placed layout in which bin bank 0's memory gate takes its test enable from scan_en,
# as a register bank's gate does, must fail the scan rule on memory gates.
LP_FLOORPLAN_FAULT := $(LP_BUILD)/checks/floorplan_fault
LP_FAULT_PIN := ( u_bins.u_bank\[0\].u_sram.u_cg.u_icg SE )

.PHONY: lp-check-floorplan-fault
lp-check-floorplan-fault: $(LP_SRC)/patched $(LP_FOOTPRINT)
	$(LP_MAKE) place
	rm -rf $(LP_FLOORPLAN_FAULT)
	mkdir -p $(LP_FLOORPLAN_FAULT)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); pin = " " + sys.argv[3]; \
	  assert text.count(pin) == 1; text = text.replace(pin, ""); \
	  text = text.replace("- scan_en ( PIN scan_en )", "- scan_en ( PIN scan_en )" + pin, 1); \
	  open(sys.argv[2], "w").write(text)' $(LP_RESULTS)/3_place.def $(LP_FLOORPLAN_FAULT)/se_on_scan_en.def '$(LP_FAULT_PIN)'
	test "$$(diff $(LP_RESULTS)/3_place.def $(LP_FLOORPLAN_FAULT)/se_on_scan_en.def | grep -c '^>')" = 2
	! python3 scripts/check_floorplan.py --plan $(LP_BUILD)/floorplan/plan.json --floorplan-def $(LP_RESULTS)/2_floorplan.def \
	  --def $(LP_FLOORPLAN_FAULT)/se_on_scan_en.def --lef $(FLOOR_LEFS) --signoff $(LP_SIGNOFF) --memory-gates \
	  > $(LP_FLOORPLAN_FAULT)/check.log 2>&1
	grep "^FAIL  scan         9 memory clock gates, 8 of them with the test enable tied low, not u_bins.u_bank\[0\].u_sram.u_cg.u_icg" \
	  $(LP_FLOORPLAN_FAULT)/check.log

# Two copies of the record must fail the reach rule: one without the groups that stand in the pin
# channels, and one without the grid group whose loss leaves a free row farthest from a group.
LP_SPARE_FAULT := $(LP_BUILD)/checks/spare_fault

lp-spare-check-fault: $(LP_SRC)/patched $(LP_FOOTPRINT)
	$(LP_MAKE) place
	rm -rf $(LP_SPARE_FAULT)
	mkdir -p $(LP_SPARE_FAULT)
	python3 scripts/check_spares.py drop-fault $(LP_RECORD) --plan $(LP_BUILD)/floorplan/plan.json \
	  --lef $(FLOOR_LEFS) --channels --out $(LP_SPARE_FAULT)/channels.tsv
	! python3 scripts/check_spares.py check --record $(LP_SPARE_FAULT)/channels.tsv --plan $(LP_BUILD)/floorplan/plan.json \
	  --lef $(FLOOR_LEFS) --reach $(LP_REACH) --def $(LP_RESULTS)/3_place.def > $(LP_SPARE_FAULT)/channels.log 2>&1
	grep "^FAIL  reach .*pin channels" $(LP_SPARE_FAULT)/channels.log
	python3 scripts/check_spares.py drop-fault $(LP_RECORD) --plan $(LP_BUILD)/floorplan/plan.json \
	  --lef $(FLOOR_LEFS) --def $(LP_RESULTS)/3_place.def --out $(LP_SPARE_FAULT)/rows.tsv
	! python3 scripts/check_spares.py check --record $(LP_SPARE_FAULT)/rows.tsv --plan $(LP_BUILD)/floorplan/plan.json \
	  --lef $(FLOOR_LEFS) --reach $(LP_REACH) --def $(LP_RESULTS)/3_place.def > $(LP_SPARE_FAULT)/rows.log 2>&1
	grep "^FAIL  reach .*free rows" $(LP_SPARE_FAULT)/rows.log

# MEMORY CLOCKS
# At a stage (4_cts by default): each memory clock pin's gate, the arrival at the gate and at the
# pin, the pin's rising slew, and the setup (slow) and hold (fast) slack of the gate's enable, the
# memory's enable and its other inputs, beside the same figures of a release 1.5 database
# (LP_BASE_ODB, the spare base's tree by default). The slew at every memory clock pin of the
# revision must stay within the memories' characterized 227 ps at the slow corner.
LP_STAGE ?= 4_cts
LP_BASE_ODB ?= $(SPARE_RESULTS)/4_cts.odb
LP_CLOCKS := $(LP_BUILD)/clocks/memories_$(LP_STAGE)
LP_SLEW_LIMIT := 227
LP_MEMORY_REPORT = RIM_SDC=$(LP_SDC) RIM_SLEW_LIMIT=$(LP_SLEW_LIMIT) $(if $(filter 6_final,$(LP_STAGE)),RIM_EXTRACT=1) \
  $(LAYPNR) -exit flow/lp_memory_report.tcl

lp-memory-clocks: $(LP_RESULTS)/$(LP_STAGE).odb $(LP_BASE_ODB)
	mkdir -p $(LP_CLOCKS)
	for corner in slow fast; do \
	  for design in base lp; do \
	    odb=$$([ $$design = lp ] && echo $(LP_RESULTS)/$(LP_STAGE).odb || echo $(LP_BASE_ODB)); \
	    RIM_CORNER=$$corner RIM_ODB=$$odb RIM_OUT=$(LP_CLOCKS)/$${design}_$$corner.tsv $(LP_MEMORY_REPORT) \
	      > $(LP_CLOCKS)/$${design}_$$corner.log 2>&1 || { tail -5 $(LP_CLOCKS)/$${design}_$$corner.log; exit 1; }; \
	    grep "^memory clocks:" $(LP_CLOCKS)/$${design}_$$corner.log | sed "s/^/$$design: /"; \
	  done; \
	done
	for design in base lp; do \
	  echo "$$design"; \
	  paste $(LP_CLOCKS)/$${design}_slow.tsv $(LP_CLOCKS)/$${design}_fast.tsv | cut -f 2-11,19,21,22 | column -t; \
	done | tee $(LP_CLOCKS)/summary.txt
	test "$$(awk -F'\t' 'NR > 1 && $$4 != "-"' $(LP_CLOCKS)/lp_slow.tsv | wc -l)" = 9

# A copy of the database in which one memory's gate is the x1 gate must fail the slew check at
# that memory's clock pin (290 ps at bin bank 0 on the first tree, against 78 ps with the x4 gate).
LP_CLOCKS_FAULT := $(LP_BUILD)/checks/memory_clocks_fault

lp-memory-clocks-fault: $(LP_RESULTS)/$(LP_STAGE).odb
	rm -rf $(LP_CLOCKS_FAULT)
	mkdir -p $(LP_CLOCKS_FAULT)
	RIM_ODB=$< RIM_MEMORY=u_bins.u_bank[0].u_sram.u_macro RIM_GATE_MASTER=ICGx1_ASAP7_75t_R RIM_OUT=$(LP_CLOCKS_FAULT)/x1_gate.odb $(LAYPNR) -exit flow/lp_gate_fault.tcl \
	  > $(LP_CLOCKS_FAULT)/x1_gate.log 2>&1 || { tail -5 $(LP_CLOCKS_FAULT)/x1_gate.log; exit 1; }
	grep "^memory gates fault:" $(LP_CLOCKS_FAULT)/x1_gate.log
	! RIM_CORNER=slow RIM_ODB=$(LP_CLOCKS_FAULT)/x1_gate.odb RIM_OUT=$(LP_CLOCKS_FAULT)/slow.tsv $(LP_MEMORY_REPORT) \
	  > $(LP_CLOCKS_FAULT)/slow.log 2>&1
	grep "memory clocks: rising slew over $(LP_SLEW_LIMIT) ps at u_bins.u_bank\[0\].u_sram.u_macro/clk" $(LP_CLOCKS_FAULT)/slow.log

# SCAN FLUSH
# The flush through the 16 chains of the routed netlist, with its two fault copies, as for 1.x. The
# tracer takes a memory's own gate, whose test enable is tied low, out of the scan_en rule; a copy
# with bin bank 0's gate tied high instead must stop it.
LP_SCAN_FAULT := $(LP_BUILD)/checks/scan_fault
LP_FAULT_GATE := \u_bins.u_bank[0].u_sram.u_cg.u_icg

.PHONY: lp-scan-flush
lp-scan-flush: lp-final
	$(LP_MAKE) scan-flush scan-flush-fault SCAN_NETLIST=$(LP_RESULTS)/6_final.v
	rm -rf $(LP_SCAN_FAULT)
	mkdir -p $(LP_SCAN_FAULT)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index(sys.argv[3] + " "); \
	  end = text.index(";", start); gate, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'"'"'b1)", text[start:end]); \
	  assert count == 1; open(sys.argv[2], "w").write(text[:start] + gate + text[end:])' \
	  $(LP_RESULTS)/6_final.v $(LP_SCAN_FAULT)/rim_se_high.v '$(LP_FAULT_GATE)'
	test "$$(diff $(LP_RESULTS)/6_final.v $(LP_SCAN_FAULT)/rim_se_high.v | grep -c '^>')" = 1
	! python3 scripts/scan_chains.py trace $(LP_SCAN_FAULT)/rim_se_high.v --record $(LP_BUILD)/scan_chains.tsv \
	  --out $(LP_SCAN_FAULT)/chains.svh > $(LP_SCAN_FAULT)/trace.log 2>&1
	grep "scan chains: clock gate u_bins.u_bank\[0\].u_sram.u_cg.u_icg SE: net 1'b1 has no driver" $(LP_SCAN_FAULT)/trace.log

# FOUR-STATE RESET CHECK
# The check of the 1.125 GHz netlists on the revision's routed netlist, with the kit's cell models
# and the locked memory models.
LP_NETLIST_XCHECK := $(LP_BUILD)/checks/xcheck

.PHONY: lp-xcheck-netlist
lp-xcheck-netlist: lp-final
	rm -rf $(LP_NETLIST_XCHECK)
	mkdir -p $(LP_NETLIST_XCHECK)
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(LP_RESULTS)/6_final.v > $(LP_NETLIST_XCHECK)/rim_cells.v
	poppy sim -nospecify --threads $(THREADS) --top rim_xcheck_tb $(LP_SRC)/rtl/rim_pkg.sv $(LP_NETLIST_XCHECK)/rim_cells.v \
	  $(KIT_MODELS) $(MACRO_MODELS) tb/rim_xcheck_tb.sv > $(LP_NETLIST_XCHECK)/sim.log 2>&1; echo $$? > $(LP_NETLIST_XCHECK)/exit_code
	grep -E "ERROR|FATAL|XCHECK|reset released|ID read" $(LP_NETLIST_XCHECK)/sim.log | head -12
	test "$$(cat $(LP_NETLIST_XCHECK)/exit_code)" = 0
	grep -q "^XCHECK PASS" $(LP_NETLIST_XCHECK)/sim.log

# LAYOUT PICTURE
lp-picture-floorplan: $(LP_SRC)/patched $(LP_FOOTPRINT)
	$(LP_MAKE) picture-floorplan PICTURE_BUILD=$(LP_BUILD)/picture PICTURE_OUT=runs/rim_lp_layout.png

# LEAKAGE AT THE TYPICAL CORNER
# Before the Vt recovery (the router's database) and after it (the final database).
LP_POWER := $(LP_BUILD)/power

lp-leakage: lp-final
	mkdir -p $(LP_POWER)
	for stage in 5_3_fillcell 6_final; do \
	  RIM_ODB=$(LP_RESULTS)/$$stage.odb RIM_SDC=$(LP_SDC) RIM_OUT=$(LP_POWER)/leakage_tt_$$stage.rpt \
	    $(LAYPNR) -exit flow/leakage.tcl > $(LP_POWER)/leakage_tt_$$stage.log || exit 1; \
	  echo "$$stage"; \
	  grep -E "^(Group|Sequential|Combinational|Clock|Macro|Total)" $(LP_POWER)/leakage_tt_$$stage.rpt || exit 1; \
	done

# SIGN-OFF
# Between layouts, the slack and electrical checks alone, in a folder of their own. The whole
# sign-off comes after the project's checks of the final layout (floorplan, scan and spares, clock
# report, memory clocks, Vt mix, scan flush, four-state reset check).
lp-quick: lp-final
	signoff run $(LP_SIGNOFF) -j $(THREADS) --only slack,electrical --out build/signoff/lp_quick

lp-signoff: lp-final lp-bench-extra-src
	$(MAKE) --no-print-directory lp-check-layout
	$(LP_MAKE) clock-report RIM_STAGE=6_final RIM_EXTRACT=1
	$(MAKE) --no-print-directory lp-memory-clocks LP_STAGE=6_final LP_BASE_ODB=$(SPARE_RESULTS)/6_final.odb
	set -o pipefail; python3 scripts/vt_mix.py $(LP_RESULTS)/6_final.def --check | tee $(LP_BUILD)/vt_mix.txt
	$(MAKE) --no-print-directory lp-scan-flush
	$(MAKE) --no-print-directory lp-xcheck-netlist
	signoff run $(LP_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/rim_lp

# HAND-OFF VIEWS
# The views and their checks for the revision's final layout, with the 1.125 GHz constraints, its
# own sign-off configuration, limits and floorplan plan, into its work tree. The ports are read from
# the frozen RTL, whose ports the revision keeps. Its LEF must have the 1.2 LEF's outline and the
# same pins in the same order along each edge; a copy with two sample pins swapped and a copy one
# site wider must fail that comparison.
LP_VIEWS := $(LP_BUILD)/views

.PHONY: lp-views

lp-views: $(VIEWS_BUILD)/rim.lef
	$(MAKE) --no-print-directory -f Makefile THREADS=$(THREADS) FLOW_BUILD=$(LP_BUILD) \
	  VIEWS_BUILD=$(LP_VIEWS) VIEWS_RESULTS=$(LP_RESULTS) \
	  VIEWS_CONFIG=$(LP_SIGNOFF) VIEWS_LIMITS=$(LP_LIMITS) \
	  VIEWS_FUNC_SDC=$(LP_SDC) VIEWS_SHIFT_SDC=constraints/rim_shift.sdc \
	  VIEWS_PLAN=$(LP_BUILD)/floorplan/plan.tcl VIEWS_SIGNOFF=build/signoff/lp-views-slack \
	  VIEWS_FAULT_DIR=$(LP_VIEWS)/faults views views-check
	set -o pipefail; python3 scripts/views_pin_order.py --outline --reference $(VIEWS_BUILD)/rim.lef \
	  --lef $(LP_VIEWS)/rim.lef | tee $(LP_VIEWS)/pin_order.txt
	mkdir -p $(LP_VIEWS)/faults
	sed -e 's/s_smp_tdata\[0\]$$/SWAPPED/' -e 's/s_smp_tdata\[1\]$$/s_smp_tdata[0]/' -e 's/SWAPPED$$/s_smp_tdata[1]/' \
	  $(LP_VIEWS)/rim.lef > $(LP_VIEWS)/faults/pins_swapped.lef
	! python3 scripts/views_pin_order.py --outline --reference $(VIEWS_BUILD)/rim.lef \
	  --lef $(LP_VIEWS)/faults/pins_swapped.lef > $(LP_VIEWS)/faults/pin_order.txt
	grep "^FAIL  west" $(LP_VIEWS)/faults/pin_order.txt
	awk '!done && $$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 0.054); done = 1 } { print }' \
	  $(LP_VIEWS)/rim.lef > $(LP_VIEWS)/faults/wider.lef
	! python3 scripts/views_pin_order.py --outline --reference $(VIEWS_BUILD)/rim.lef \
	  --lef $(LP_VIEWS)/faults/wider.lef > $(LP_VIEWS)/faults/outline.txt
	grep "^FAIL  outline" $(LP_VIEWS)/faults/outline.txt
