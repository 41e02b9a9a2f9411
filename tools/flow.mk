THREADS ?= 4
FLOW_BUILD ?= build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/rim/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
LAYPNR := $(shell command -v laypnr)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLOOR_LEFS := $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
              $(PLATFORM_LEF)/fakeregfile_128x64.lef

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin; RVT waits for the Vt recovery after routing.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(FLOW_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1

.PHONY: synth floorplan place early check-floorplan timing picture FORCE

# CONTENT STAMPS
# $(FLOW_STAMPS)/NAME.sha changes only when the listed files change.
define content_stamp
$(FLOW_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) constraints/rim_func.sdc tools/synth.tcl))
$(eval $(call content_stamp,floorplan,$(FLOW_BUILD)/synth/rim.v constraints/rim_func.sdc flow/config.mk \
  flow/floorplan.py flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/dont_use.tcl))
$(eval $(call content_stamp,place,$(FLOW_RESULTS)/2_floorplan.def flow/config.mk flow/dont_use.tcl))
$(eval $(call content_stamp,early,$(FLOW_RESULTS)/3_place.def constraints/rim_func.sdc constraints/rim_shift.sdc \
  signoff/rim.toml signoff/rim.limits.toml))

# SYNTHESIS
synth: $(FLOW_BUILD)/synth/rim.v

$(FLOW_BUILD)/synth/rim.v: $(FLOW_STAMPS)/synth.sha
	mkdir -p $(FLOW_BUILD)/synth
	gatesyn tools/synth.tcl rim $(FLOW_BUILD)/synth $(THREADS) constraints/rim_func.sdc $(RTL_FILES) \
	  2>&1 | tee $(FLOW_BUILD)/synth/synth.log
	test -s $@
	python3 scripts/triage.py cells $@ | tee $(FLOW_BUILD)/synth/units.txt

# FLOORPLAN
# Outline, keep-out, pins, macros, taps, power grid and the scan swap.
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_STAMPS)/floorplan.sha
	python3 flow/floorplan.py --netlist $(FLOW_BUILD)/synth/rim.v --lef $(FLOOR_LEFS) --out $(FLOW_BUILD)/floorplan
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_BUILD)/synth/rim.v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/rim_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	RIM_ODB=$(FLOW_RESULTS)/2_floorplan.odb RIM_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl

# PLACEMENT
# Global placement, buffering and sizing, detailed placement, then setup repair.
place: $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_place.def: $(FLOW_STAMPS)/place.sha
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	RIM_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb RIM_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl

# EARLY SIGN-OFF
early: $(FLOW_BUILD)/early/report.json

$(FLOW_BUILD)/early/report.json: $(FLOW_STAMPS)/early.sha
	signoff run signoff/rim.toml -j $(THREADS) --early $(FLOW_RESULTS)/3_place.def --out $(FLOW_BUILD)/early

# CHECKS AND REPORTS
check-floorplan: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --plan $(FLOW_BUILD)/floorplan/plan.json \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.def --def $(FLOW_RESULTS)/3_place.def --lef $(FLOOR_LEFS)

# Setup at the slow corner and hold at the fast one, with the sign-off view of the func mode.
timing: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(FLOW_BUILD)/timing/place
	for corner in slow fast; do \
	  RIM_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb RIM_SDC=constraints/rim_func.sdc RIM_CORNER=$$corner \
	  RIM_REPORTS=$(FLOW_BUILD)/timing/place $(LAYPNR) -exit flow/report_timing.tcl > $(FLOW_BUILD)/timing/place_$$corner.log || exit 1; \
	  cat $(FLOW_BUILD)/timing/place/summary_$$corner.txt; \
	done
	python3 scripts/triage.py paths $(FLOW_BUILD)/timing/place/setup_slow.rpt --limit 60 --top 8

picture: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen RIM_DEF=$(FLOW_RESULTS)/3_place.def RIM_PNG=$(FLOW_BUILD)/rim_place.png \
	  openroad -exit flow/save_image.tcl
