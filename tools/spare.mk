# RELEASE 1.5: THE SPARE-CELL BASE
# Release 1.2's function (the patched copy under build/eco/src) laid out anew in the 1.125 GHz
# footprint, with groups of spare cells inserted after global placement. The base runs the flow of
# tools/flow.mk in a work tree of its own, so nothing of it is written where the released layouts
# are read. Its floorplan takes die, core, keep-out, pin sites and M9 straps from the 1.125 GHz plan
# and generates the macro sites from the same rules, which put them where 1.1's are.
SPARE_BUILD := build/spare
SPARE_VARIANT := spare
SPARE_SDC := constraints/rim_func.sdc
SPARE_SIGNOFF := signoff/rim_spare.toml
SPARE_RESULTS := $(SPARE_BUILD)/results/asap7/rim/$(SPARE_VARIANT)
SPARE_FOOTPRINT := build/flow/floorplan/plan.json
SPARE_RECORD := $(SPARE_BUILD)/spares.tsv

SPARE_MAKE = $(MAKE) --no-print-directory -f Makefile THREADS=$(THREADS) FLOW_BUILD=$(SPARE_BUILD) \
  FLOW_VARIANT=$(SPARE_VARIANT) FLOW_SDC=$(SPARE_SDC) FLOW_CONFIG=flow/spare.mk \
  FLOW_SIGNOFF=$(SPARE_SIGNOFF) FLOW_LIMITS=signoff/rim.limits.toml \
  FLOORPLAN_SCRIPT=flow/floorplan_grade.py FLOORPLAN_ARGS="--footprint $(SPARE_FOOTPRINT)" \
  FLOORPLAN_INPUTS="$(SPARE_FOOTPRINT) flow/floorplan.py" \
  PLACE_INPUTS="flow/spare_global_place.tcl flow/spares.tcl" CTS_INPUTS="flow/spare_post_cts.tcl" \
  CHECK_FLOORPLAN_ARGS="--signoff $(SPARE_SIGNOFF)" \
  RTL_FILES="$(GRADE_RTL_FILES)" CHECKS_BUILD=$(SPARE_BUILD)/checks

.PHONY: spare-synth spare-floorplan spare-place spare-early spare-timing spare-picture spare-cts spare-grt \
  spare-route spare-vt spare-final spare-check-floorplan spare-check-layout spare-equivalence \
  spare-equivalence-fault spare-leakage spare-xcheck spare-signoff

spare-synth: eco-src
	$(SPARE_MAKE) synth

spare-floorplan spare-place spare-early spare-timing spare-picture spare-cts spare-grt spare-route spare-vt \
  spare-final spare-equivalence spare-equivalence-fault: spare-%: eco-src $(SPARE_FOOTPRINT)
	$(SPARE_MAKE) $*

# SPARE CHECKS
# The floorplan and scan checks of the 1.125 GHz layouts, then the spares against their record:
# on the placed layout, and on the routed and final layouts after every later stage.
SPARE_CHECK = python3 scripts/check_spares.py check --record $(SPARE_RECORD) --plan $(SPARE_BUILD)/floorplan/plan.json \
  --lef $(FLOOR_LEFS)

spare-check-floorplan: eco-src $(SPARE_FOOTPRINT)
	$(SPARE_MAKE) check-floorplan
	$(SPARE_CHECK) --def $(SPARE_RESULTS)/3_place.def

spare-check-layout: spare-final
	$(SPARE_MAKE) check-layout
	$(SPARE_CHECK) --def $(SPARE_RESULTS)/6_final.def

# A copy of the placed layout with one spare flop moved by a site and one spare NAND2 resized, and a
# copy of the record with one group moved into a memory's halo, must each fail the spare check.
SPARE_CHECK_FAULT := $(SPARE_BUILD)/checks/spare_fault

.PHONY: spare-check-fault
spare-check-fault: eco-src $(SPARE_FOOTPRINT)
	$(SPARE_MAKE) place
	rm -rf $(SPARE_CHECK_FAULT)
	mkdir -p $(SPARE_CHECK_FAULT)
	python3 scripts/check_spares.py move-fault $(SPARE_RESULTS)/3_place.def --move spare_g00_sdfh0 --resize spare_g01_nand0 \
	  --out $(SPARE_CHECK_FAULT)/moved.def
	test "$$(diff $(SPARE_RESULTS)/3_place.def $(SPARE_CHECK_FAULT)/moved.def | grep -c '^>')" = 2
	! $(SPARE_CHECK) --def $(SPARE_CHECK_FAULT)/moved.def > $(SPARE_CHECK_FAULT)/moved.log 2>&1
	grep "^FAIL  untouched .*spare_g00_sdfh0 at" $(SPARE_CHECK_FAULT)/moved.log
	grep "^FAIL  untouched .*spare_g01_nand0 is NAND2x2" $(SPARE_CHECK_FAULT)/moved.log
	python3 scripts/check_spares.py halo-fault $(SPARE_RECORD) --plan $(SPARE_BUILD)/floorplan/plan.json \
	  --lef $(FLOOR_LEFS) --out $(SPARE_CHECK_FAULT)/halo.tsv
	! python3 scripts/check_spares.py check --record $(SPARE_CHECK_FAULT)/halo.tsv --plan $(SPARE_BUILD)/floorplan/plan.json \
	  --lef $(FLOOR_LEFS) --def $(SPARE_RESULTS)/3_place.def > $(SPARE_CHECK_FAULT)/halo.log 2>&1
	grep "^FAIL  sites .*lies in the halo of" $(SPARE_CHECK_FAULT)/halo.log

# LAYOUT PICTURE
.PHONY: spare-picture-floorplan
spare-picture-floorplan: eco-src $(SPARE_FOOTPRINT)
	$(SPARE_MAKE) picture-floorplan PICTURE_BUILD=$(SPARE_BUILD)/picture PICTURE_OUT=runs/rim_spare_layout.png

# LEAKAGE AT THE TYPICAL CORNER
# Before the Vt recovery (the router's database) and after it (the final database).
SPARE_POWER := $(SPARE_BUILD)/power

spare-leakage: spare-final
	mkdir -p $(SPARE_POWER)
	for stage in 5_3_fillcell 6_final; do \
	  RIM_ODB=$(SPARE_RESULTS)/$$stage.odb RIM_SDC=$(SPARE_SDC) RIM_OUT=$(SPARE_POWER)/leakage_tt_$$stage.rpt \
	    $(LAYPNR) -exit flow/leakage.tcl > $(SPARE_POWER)/leakage_tt_$$stage.log || exit 1; \
	  echo "$$stage"; \
	  grep -E "^(Group|Sequential|Combinational|Clock|Macro|Total)" $(SPARE_POWER)/leakage_tt_$$stage.rpt || exit 1; \
	done

# FOUR-STATE RESET CHECK
# The check of the 1.125 GHz netlists on the spare base's routed netlist, with the kit's cell models.
SPARE_XCHECK := $(SPARE_BUILD)/checks/xcheck

spare-xcheck: spare-final
	rm -rf $(SPARE_XCHECK)
	mkdir -p $(SPARE_XCHECK)
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(SPARE_RESULTS)/6_final.v > $(SPARE_XCHECK)/rim_cells.v
	poppy sim -nospecify --threads $(THREADS) --top rim_xcheck_tb build/eco/src/rtl/rim_pkg.sv $(SPARE_XCHECK)/rim_cells.v \
	  $(KIT_MODELS) $(MACRO_MODELS) tb/rim_xcheck_tb.sv > $(SPARE_XCHECK)/sim.log 2>&1; echo $$? > $(SPARE_XCHECK)/exit_code
	grep -E "ERROR|FATAL|XCHECK|reset released|ID read" $(SPARE_XCHECK)/sim.log | head -12
	test "$$(cat $(SPARE_XCHECK)/exit_code)" = 0
	grep -q "^XCHECK PASS" $(SPARE_XCHECK)/sim.log

# SIGN-OFF
# The spare base from synthesis on, the project's own checks of its layout (floorplan, scan and
# spares, clock report, Vt mix, scan flush, four-state reset check), then the sign-off command.
spare-signoff: spare-final
	$(MAKE) --no-print-directory spare-check-layout
	$(SPARE_MAKE) clock-report RIM_STAGE=6_final RIM_EXTRACT=1
	set -o pipefail; python3 scripts/vt_mix.py $(SPARE_RESULTS)/6_final.def --check | tee $(SPARE_BUILD)/vt_mix.txt
	$(SPARE_MAKE) scan-flush SCAN_NETLIST=$(SPARE_RESULTS)/6_final.v
	$(MAKE) --no-print-directory spare-xcheck
	signoff run $(SPARE_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/rim_spare
