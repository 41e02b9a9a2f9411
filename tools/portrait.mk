# WORK TREE
# The derivative reads the patched sources under build/eco/src and takes its pin order from the
# 1.125 GHz floorplan's plan, so both are brought up to date first.
PORTRAIT_BUILD := build/portrait
PORTRAIT_VARIANT := portrait
PORTRAIT_SDC := constraints/rim_func.sdc
PORTRAIT_SIGNOFF := signoff/rim_portrait.toml
PORTRAIT_RESULTS := $(PORTRAIT_BUILD)/results/asap7/rim/$(PORTRAIT_VARIANT)
PORTRAIT_FOOTPRINT := build/flow/floorplan/plan.json
PORTRAIT_TARGETS := flow/portrait_targets.toml

PORTRAIT_MAKE = $(MAKE) --no-print-directory -f Makefile THREADS=$(THREADS) FLOW_BUILD=$(PORTRAIT_BUILD) \
  FLOW_VARIANT=$(PORTRAIT_VARIANT) FLOW_SDC=$(PORTRAIT_SDC) FLOW_CONFIG=flow/portrait.mk \
  FLOW_SIGNOFF=$(PORTRAIT_SIGNOFF) FLOW_LIMITS=signoff/rim_portrait.limits.toml \
  FLOORPLAN_SCRIPT=flow/floorplan_portrait.py FLOORPLAN_ARGS="--footprint $(PORTRAIT_FOOTPRINT)" \
  FLOORPLAN_INPUTS="$(PORTRAIT_FOOTPRINT) flow/floorplan.py flow/floorplan_grade.py" \
  GRT_INPUTS="flow/post_grt.tcl flow/unloaded_buffers.tcl" \
  CHECK_FLOORPLAN_ARGS="--signoff $(PORTRAIT_SIGNOFF) --targets $(PORTRAIT_TARGETS)" \
  RTL_FILES="$(GRADE_RTL_FILES)" CHECKS_BUILD=$(PORTRAIT_BUILD)/checks

.PHONY: portrait-synth portrait-floorplan portrait-place portrait-early portrait-check-floorplan portrait-timing \
  portrait-picture portrait-cts portrait-grt portrait-route portrait-vt portrait-final portrait-check-layout \
  portrait-equivalence portrait-equivalence-fault portrait-leakage portrait-xcheck portrait-signoff

portrait-synth: eco-src
	$(PORTRAIT_MAKE) synth

portrait-floorplan portrait-place portrait-early portrait-check-floorplan portrait-timing portrait-picture \
  portrait-cts portrait-grt portrait-route portrait-vt portrait-final portrait-check-layout \
  portrait-equivalence portrait-equivalence-fault: portrait-%: eco-src $(PORTRAIT_FOOTPRINT)
	$(PORTRAIT_MAKE) $*

# LAYOUT PICTURE
# The derivative's final layout drawn as the 1.125 GHz one is, into runs/rim_portrait_layout.png.
.PHONY: portrait-picture-floorplan
portrait-picture-floorplan: eco-src $(PORTRAIT_FOOTPRINT)
	$(PORTRAIT_MAKE) picture-floorplan PICTURE_BUILD=$(PORTRAIT_BUILD)/picture PICTURE_OUT=runs/rim_portrait_layout.png

# LEAKAGE AT THE TYPICAL CORNER
# Before the Vt recovery (the router's database) and after it (the final database).
PORTRAIT_POWER := $(PORTRAIT_BUILD)/power

portrait-leakage: portrait-final
	mkdir -p $(PORTRAIT_POWER)
	for stage in 5_3_fillcell 6_final; do \
	  RIM_ODB=$(PORTRAIT_RESULTS)/$$stage.odb RIM_SDC=$(PORTRAIT_SDC) RIM_OUT=$(PORTRAIT_POWER)/leakage_tt_$$stage.rpt \
	    $(LAYPNR) -exit flow/leakage.tcl > $(PORTRAIT_POWER)/leakage_tt_$$stage.log || exit 1; \
	  echo "$$stage"; \
	  grep -E "^(Group|Sequential|Combinational|Clock|Macro|Total)" $(PORTRAIT_POWER)/leakage_tt_$$stage.rpt || exit 1; \
	done

# FOUR-STATE RESET CHECK
# The check of the 1.125 GHz netlists on the derivative's routed netlist, with the kit's cell models.
PORTRAIT_XCHECK := $(PORTRAIT_BUILD)/checks/xcheck

portrait-xcheck: portrait-final
	rm -rf $(PORTRAIT_XCHECK)
	mkdir -p $(PORTRAIT_XCHECK)
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(PORTRAIT_RESULTS)/6_final.v > $(PORTRAIT_XCHECK)/rim_cells.v
	poppy sim -nospecify --threads $(THREADS) --top rim_xcheck_tb build/eco/src/rtl/rim_pkg.sv $(PORTRAIT_XCHECK)/rim_cells.v \
	  $(KIT_MODELS) $(MACRO_MODELS) tb/rim_xcheck_tb.sv > $(PORTRAIT_XCHECK)/sim.log 2>&1; echo $$? > $(PORTRAIT_XCHECK)/exit_code
	grep -E "ERROR|FATAL|XCHECK|reset released|ID read" $(PORTRAIT_XCHECK)/sim.log | head -12
	test "$$(cat $(PORTRAIT_XCHECK)/exit_code)" = 0
	grep -q "^XCHECK PASS" $(PORTRAIT_XCHECK)/sim.log

# SIGN-OFF
# The derivative from synthesis on, the project's own checks of its layout (floorplan and scan
# against its own targets, clock report, Vt mix, scan flush, four-state reset check), then the
# sign-off command with its configuration.
portrait-signoff: portrait-final
	$(PORTRAIT_MAKE) check-layout
	$(PORTRAIT_MAKE) clock-report RIM_STAGE=6_final RIM_EXTRACT=1
	set -o pipefail; python3 scripts/vt_mix.py $(PORTRAIT_RESULTS)/6_final.def --check | tee $(PORTRAIT_BUILD)/vt_mix.txt
	$(PORTRAIT_MAKE) scan-flush SCAN_NETLIST=$(PORTRAIT_RESULTS)/6_final.v
	$(MAKE) --no-print-directory portrait-xcheck
	signoff run $(PORTRAIT_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/rim_portrait
