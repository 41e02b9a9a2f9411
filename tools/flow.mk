THREADS ?= 4
FLOW_BUILD ?= build/flow
# The 1.125 GHz layout by default; the 1.2 GHz grade (tools/grade.mk), the portrait derivative
# (tools/portrait.mk) and the spare-cell base (tools/spare.mk) name their own work tree, variant,
# constraints, configuration and floorplan script.
FLOW_VARIANT ?= base
FLOW_SDC ?= constraints/rim_func.sdc
FLOW_CONFIG ?= flow/config.mk
FLOW_SIGNOFF ?= signoff/rim.toml
FLOW_LIMITS ?= signoff/rim.limits.toml
FLOORPLAN_SCRIPT ?= flow/floorplan.py
FLOORPLAN_INPUTS ?=
FLOORPLAN_ARGS ?=
PLACE_INPUTS ?=
CTS_INPUTS ?=
GRT_INPUTS ?=
CHECK_FLOORPLAN_ARGS ?=
FLOW_CONFIGS := $(sort $(FLOW_CONFIG) flow/config.mk)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/rim/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/rim/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_BUILD)/stamps
LAYPNR := $(shell command -v laypnr)

# The derivative with single-port memories adds its macro's LEF (tools/1rw_layout.mk).
FLOOR_EXTRA_LEFS ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLOOR_LEFS := $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
              $(PLATFORM_LEF)/fakeregfile_128x64.lef $(FLOOR_EXTRA_LEFS)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin; RVT waits for the Vt recovery after routing.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1

.PHONY: synth floorplan place early check-floorplan check-layout timing picture cts grt route final picture-route clock-report leakage vt-mix vt signoff FORCE

# CONTENT STAMPS
# $(FLOW_STAMPS)/NAME.sha changes only when the listed files change.
define content_stamp
$(FLOW_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(FLOW_STAMPS)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl))
$(eval $(call content_stamp,floorplan,$(FLOW_BUILD)/synth/rim.v $(FLOW_SDC) $(FLOW_CONFIGS) \
  $(FLOORPLAN_SCRIPT) $(FLOORPLAN_INPUTS) flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/dont_use.tcl))
$(eval $(call content_stamp,place,$(FLOW_RESULTS)/2_floorplan.def $(FLOW_CONFIGS) flow/dont_use.tcl flow/scan_stitch.tcl \
  $(PLACE_INPUTS)))
$(eval $(call content_stamp,cts,$(FLOW_RESULTS)/3_place.def $(FLOW_SDC) $(FLOW_CONFIGS) flow/scan_order.tcl \
  flow/pre_cts.tcl flow/post_cts.tcl flow/clock_nets.tcl flow/unloaded_buffers.tcl $(CTS_INPUTS)))
$(eval $(call content_stamp,grt,$(FLOW_RESULTS)/4_cts.def $(FLOW_CONFIGS) tools/pre_route.tcl flow/clock_nets.tcl $(GRT_INPUTS)))
$(eval $(call content_stamp,route,$(FLOW_RESULTS)/5_1_grt.def $(FLOW_CONFIGS)))
$(eval $(call content_stamp,vt,$(FLOW_RESULTS)/5_route.def $(FLOW_SDC) $(FLOW_CONFIGS) flow/vt_recovery.tcl))
$(eval $(call content_stamp,final,$(FLOW_RESULTS)/5_4_vt.def $(FLOW_CONFIGS) flow/final_report.tcl))
$(eval $(call content_stamp,early,$(FLOW_RESULTS)/3_place.def $(FLOW_SDC) constraints/rim_shift.sdc \
  $(FLOW_SIGNOFF) $(FLOW_LIMITS)))

# SYNTHESIS
synth: $(FLOW_BUILD)/synth/rim.v

$(FLOW_BUILD)/synth/rim.v: $(FLOW_STAMPS)/synth.sha
	mkdir -p $(FLOW_BUILD)/synth
	set -o pipefail; gatesyn tools/synth.tcl rim $(FLOW_BUILD)/synth $(THREADS) $(FLOW_SDC) $(RTL_FILES) \
	  2>&1 | tee $(FLOW_BUILD)/synth/synth.log
	test -s $@
	python3 scripts/triage.py cells $@ | tee $(FLOW_BUILD)/synth/units.txt

# FLOORPLAN
# Outline, keep-out, pins, macros, taps, power grid and the scan swap.
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_STAMPS)/floorplan.sha
	python3 $(FLOORPLAN_SCRIPT) $(FLOORPLAN_ARGS) --netlist $(FLOW_BUILD)/synth/rim.v --lef $(FLOOR_LEFS) --out $(FLOW_BUILD)/floorplan
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_BUILD)/synth/rim.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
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
	signoff run $(FLOW_SIGNOFF) -j $(THREADS) --early $(FLOW_RESULTS)/3_place.def --out $(FLOW_BUILD)/early

# CHECKS AND REPORTS
check-floorplan: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --plan $(FLOW_BUILD)/floorplan/plan.json \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.def --def $(FLOW_RESULTS)/3_place.def --lef $(FLOOR_LEFS) $(CHECK_FLOORPLAN_ARGS)

# Setup at the slow corner and hold at the fast one, with the sign-off view of the func mode.
timing: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(FLOW_BUILD)/timing/place
	for corner in slow fast; do \
	  RIM_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb RIM_SDC=$(FLOW_SDC) RIM_CORNER=$$corner \
	  RIM_REPORTS=$(FLOW_BUILD)/timing/place $(LAYPNR) -exit flow/report_timing.tcl > $(FLOW_BUILD)/timing/place_$$corner.log || exit 1; \
	  cat $(FLOW_BUILD)/timing/place/summary_$$corner.txt; \
	done
	python3 scripts/triage.py paths $(FLOW_BUILD)/timing/place/setup_slow.rpt --limit 60 --top 8

picture: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen RIM_DEF=$(FLOW_RESULTS)/3_place.def RIM_PNG=$(FLOW_BUILD)/rim_place.png \
	  openroad -exit flow/save_image.tcl

# CLOCK TREE
# Both trees, the memories on the register tree, balance of the two clocks, then setup and hold
# repair against the constraints read again with the tree built.
cts: $(FLOW_RESULTS)/4_cts.def

$(FLOW_RESULTS)/4_cts.def: $(FLOW_STAMPS)/cts.sha
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts
	RIM_ODB=$(FLOW_RESULTS)/4_cts.odb RIM_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl
	$(MAKE) -f tools/flow.mk --no-print-directory clock-report RIM_STAGE=4_cts

# GLOBAL ROUTE
# Judged before detailed routing: the overflow and the repair's slack stand in the stage log.
grt: $(FLOW_RESULTS)/5_1_grt.def

$(FLOW_RESULTS)/5_1_grt.def: $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-5_1_grt
	RIM_ODB=$(FLOW_RESULTS)/5_1_grt.odb RIM_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl
	sed -n '/GRT-0096/,/^Total /p' $(FLOW_LOGS)/5_1_grt.log | tail -1

# DETAILED ROUTE
# Detailed routing and the antenna check, then filler cells.
route: $(FLOW_RESULTS)/5_route.def

# A new route writes 5_route.odb, which the Vt recovery replaces, so the recovery's stamp goes too,
# and a new recovery drops the final stage's stamp: both stages read the database, not the DEF.
$(FLOW_RESULTS)/5_route.def: $(FLOW_STAMPS)/route.sha
	rm -f $(FLOW_STAMPS)/vt.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	RIM_ODB=$(FLOW_RESULTS)/5_route.odb RIM_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl

# VT RECOVERY
# Logic cells with slack move to RVT on the routed database, footprint for footprint, so no wire
# changes. The recovery runs outside the flow, so it takes its RIM_VT settings from the
# configuration's own lines. The result takes the place of 5_route.odb, which the final stage reads; the router's
# own database stays as 5_3_fillcell.odb and its DEF as 5_route.def.
vt: $(FLOW_RESULTS)/5_4_vt.def
VT_ENV := $(shell sed -n 's/^export \(RIM_VT_[A-Z_]*\) *= *\(.*\)$$/\1=\2/p' $(FLOW_CONFIG))

$(FLOW_RESULTS)/5_4_vt.def: $(FLOW_STAMPS)/vt.sha
	rm -f $(FLOW_STAMPS)/final.sha
	$(VT_ENV) RIM_ODB=$(FLOW_RESULTS)/5_3_fillcell.odb RIM_SDC=$(FLOW_SDC) RIM_SCAN_EN_FREE=1 \
	  RIM_OUT=$(FLOW_RESULTS)/5_4_vt.odb $(LAYPNR) -threads $(THREADS) -exit flow/vt_recovery.tcl \
	  > $(FLOW_LOGS)/5_4_vt.log || { tail -20 $(FLOW_LOGS)/5_4_vt.log; exit 1; }
	grep "vt recovery" $(FLOW_LOGS)/5_4_vt.log
	cp $(FLOW_RESULTS)/5_4_vt.odb $(FLOW_RESULTS)/5_route.odb
	RIM_ODB=$(FLOW_RESULTS)/5_4_vt.odb RIM_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl

# FINAL DATABASE AND GDS
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sha
	rm -f $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_1_merged.gds
	$(ORFS) do-finish
	$(ORFS) do-gds
	test -s $@

# CLOCK REPORT
# Latency of every register at each corner, then skew and the port registers' distance from the mean.
RIM_STAGE ?= 4_cts
clock-report:
	mkdir -p $(FLOW_BUILD)/clocks/$(RIM_STAGE)
	for corner in slow fast; do \
	  RIM_ODB=$(FLOW_RESULTS)/$(RIM_STAGE).odb RIM_SDC=$(FLOW_SDC) RIM_CORNER=$$corner \
	  RIM_OUT=$(FLOW_BUILD)/clocks/$(RIM_STAGE)/latency_$$corner.tsv \
	  $(LAYPNR) -exit tools/clock_latency.tcl > $(FLOW_BUILD)/clocks/$(RIM_STAGE)/latency_$$corner.log || exit 1; \
	done
	set -o pipefail; python3 scripts/clock_report.py $(FLOW_BUILD)/clocks/$(RIM_STAGE)/latency_*.tsv | tee $(FLOW_BUILD)/clocks/$(RIM_STAGE)/summary.txt

# ROUTED PICTURE
# Drawn small by the save step itself, so the committed picture stays under 150 KB.
picture-route: $(FLOW_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen RIM_DEF=$(FLOW_RESULTS)/6_final.def RIM_PNG=runs/rim_route.png RIM_RESOLUTION=0.5 \
	  openroad -exit flow/save_image.tcl
	test $$(stat -c %s runs/rim_route.png) -lt 153600

# FLOORPLAN PICTURE
# The final layout as it stands, with the cells coloured by unit, the memories, the keep-out and
# the pins, and no routing. A missing database fails here rather than rebuilding the layout.
PICTURE_BUILD ?= build/picture
PICTURE_OUT ?= runs/rim_layout.png

.PHONY: picture-floorplan
picture-floorplan: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(PICTURE_BUILD)
	RIM_ODB=$< RIM_TABLE=$(PICTURE_BUILD)/layout.tsv $(LAYPNR) -exit flow/floorplan_picture.tcl \
	  > $(PICTURE_BUILD)/layout.log || { tail -20 $(PICTURE_BUILD)/layout.log; exit 1; }
	grep "floorplan picture" $(PICTURE_BUILD)/layout.log
	$(or $(PYTHON_EXE),$(error PYTHON_EXE must name a Python with the klayout module)) \
	  flow/floorplan_picture.py $(PICTURE_BUILD)/layout.tsv $(PICTURE_BUILD)/rim_layout.png
	cp $(PICTURE_BUILD)/rim_layout.png $(PICTURE_OUT)

# LAYOUT CHECK
# The floorplan and scan checks on the routed layout, read before the final stage drops the
# routing blockages from its DEF.
check-layout: $(FLOW_RESULTS)/5_route.def
	python3 scripts/check_floorplan.py --plan $(FLOW_BUILD)/floorplan/plan.json \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.def --def $(FLOW_RESULTS)/5_route.def --lef $(FLOOR_LEFS) $(CHECK_FLOORPLAN_ARGS)

# LEAKAGE AT THE TYPICAL CORNER
leakage: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FLOW_BUILD)/power
	RIM_ODB=$(FLOW_RESULTS)/6_final.odb RIM_SDC=$(FLOW_SDC) RIM_OUT=$(FLOW_BUILD)/power/leakage_tt.rpt \
	  $(LAYPNR) -exit flow/leakage.tcl > $(FLOW_BUILD)/power/leakage_tt.log
	grep -E "^(Group|Sequential|Combinational|Clock|Macro|Total)" $(FLOW_BUILD)/power/leakage_tt.rpt

# VT MIX
vt-mix: $(FLOW_RESULTS)/6_final.gds
	python3 scripts/vt_mix.py $(FLOW_RESULTS)/6_final.def | tee $(FLOW_BUILD)/vt_mix.txt

# SIGN-OFF
# The lanes' plan is checked first, then the 1.1 layout is built from synthesis on. The other seven
# layouts follow one after another, beside two lanes of sign-off runs at the same thread count each
# (scripts/signoff_lanes.sh), and then the 1.1 to 1.5 final DEFs must still equal their releases'.
# A lane entry LAYOUT:TARGET waits for that layout. The low-power revision's targets come from its
# own make include; until they exist the plan check stops make signoff. A release run gives
# SIGNOFF_ARGS=--record, which renews each configuration's rows of runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LP_LAYOUT ?= lp-final
SIGNOFF_LP_SIGNOFF ?= lp-signoff

# The newest layout is built last, so that its failure stops no other.
SIGNOFF_LAYOUTS ?= grade-final spare-final eco2-layout eco-layout portrait-final 1rw-final $(SIGNOFF_LP_LAYOUT)
SIGNOFF_LANE_ONE ?= rim-signoff spare-final:spare-signoff eco2-layout:eco2-signoff portrait-final:portrait-signoff
SIGNOFF_LANE_TWO ?= grade-final:grade-signoff eco-layout:eco-signoff 1rw-final:1rw-signoff \
  $(SIGNOFF_LP_LAYOUT):$(SIGNOFF_LP_SIGNOFF)
SIGNOFF_LANES = scripts/signoff_lanes.sh --threads $(THREADS) --layouts "$(strip $(SIGNOFF_LAYOUTS))" \
  --lane "$(strip $(SIGNOFF_LANE_ONE))" --lane "$(strip $(SIGNOFF_LANE_TWO))"

.PHONY: signoff-lanes signoff-lanes-fault
signoff-lanes:
	$(SIGNOFF_LANES) --dry-run

signoff: signoff-lanes $(FLOW_RESULTS)/6_final.gds
	$(SIGNOFF_LANES) -- $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory releases-check

# Each of these plans must stop before anything runs: a sign-off with no make rule, a sign-off that
# waits for a layout that the layout lane does not build, a target named twice, and no thread count.
# The plan of two released layouts must pass beside them, so that each stop has its own cause.
SIGNOFF_LANES_FAULT := build/checks/signoff_lanes_fault
SIGNOFF_LANES_PLAN = scripts/signoff_lanes.sh --dry-run --layouts "grade-final spare-final"

signoff-lanes-fault:
	rm -rf $(SIGNOFF_LANES_FAULT)
	mkdir -p $(SIGNOFF_LANES_FAULT)
	$(SIGNOFF_LANES_PLAN) --threads 4 --lane "rim-signoff spare-final:spare-signoff" --lane "grade-final:grade-signoff" \
	  > $(SIGNOFF_LANES_FAULT)/plan.log
	! $(SIGNOFF_LANES_PLAN) --threads 4 --lane "rim-signoff spare-final:spare-signoff" --lane "grade-final:grade-missing" \
	  > $(SIGNOFF_LANES_FAULT)/rule.log
	! $(SIGNOFF_LANES_PLAN) --threads 4 --lane "rim-signoff spare-final:spare-signoff" --lane "eco-layout:eco-signoff" \
	  > $(SIGNOFF_LANES_FAULT)/layout.log
	! $(SIGNOFF_LANES_PLAN) --threads 4 --lane "rim-signoff spare-final:spare-signoff" --lane "grade-final:spare-signoff" \
	  > $(SIGNOFF_LANES_FAULT)/twice.log
	! $(SIGNOFF_LANES_PLAN) --threads "" --lane "rim-signoff spare-final:spare-signoff" --lane "grade-final:grade-signoff" \
	  > $(SIGNOFF_LANES_FAULT)/threads.log
	grep -x "lane 2: grade-signoff after grade-final" $(SIGNOFF_LANES_FAULT)/plan.log
	grep -x "lanes: sign-off grade-missing has no make rule" $(SIGNOFF_LANES_FAULT)/rule.log
	grep -x "lanes: sign-off eco-signoff waits for eco-layout, which the layout lane does not build" \
	  $(SIGNOFF_LANES_FAULT)/layout.log
	grep -x "lanes: spare-signoff is named twice" $(SIGNOFF_LANES_FAULT)/twice.log
	grep -x "lanes: thread count '' is not a positive number" $(SIGNOFF_LANES_FAULT)/threads.log
	for log in rule layout twice threads; do \
	  grep -x "lanes: problems in the plan: 1; nothing was run" $(SIGNOFF_LANES_FAULT)/$$log.log || exit 1; \
	done

.PHONY: rim-signoff
rim-signoff: $(FLOW_RESULTS)/6_final.gds
	$(MAKE) -f tools/flow.mk --no-print-directory check-layout
	$(MAKE) -f tools/flow.mk --no-print-directory clock-report RIM_STAGE=6_final RIM_EXTRACT=1
	python3 scripts/vt_mix.py $(FLOW_RESULTS)/6_final.def --check
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v
	signoff run signoff/rim.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/rim

# REPAIR BUFFERS
# The buffers that repair inserted, by class, and the chains traced against their record.
# REPAIR_NETLIST and REPAIR_RECORD name another layout's netlist and chain record.
REPAIR_BUILD ?= build/repair
REPAIR_NETLIST ?= $(FLOW_RESULTS)/6_final.v
REPAIR_RECORD ?= $(FLOW_BUILD)/scan_chains.tsv
REPAIR_LEFS := $(FLOOR_LEFS)

.PHONY: repair-buffers repair-buffers-fault
repair-buffers: $(REPAIR_NETLIST) $(REPAIR_RECORD)
	mkdir -p $(REPAIR_BUILD)
	set -o pipefail; python3 scripts/repair_buffers.py $(REPAIR_NETLIST) --lef $(REPAIR_LEFS) --record $(REPAIR_RECORD) \
	  --tsv $(REPAIR_BUILD)/classes.tsv --pairs $(REPAIR_BUILD)/shift_paths.tsv | tee $(REPAIR_BUILD)/classes.txt

# A copy of the netlist with chain 5 cut must fail the chain check.
repair-buffers-fault: $(REPAIR_NETLIST) $(REPAIR_RECORD)
	mkdir -p $(REPAIR_BUILD)/cut
	python3 scripts/scan_chains.py cut $(REPAIR_NETLIST) --chain 5 --out $(REPAIR_BUILD)/cut/rim_cut.v
	! python3 scripts/repair_buffers.py $(REPAIR_BUILD)/cut/rim_cut.v --lef $(REPAIR_LEFS) --record $(REPAIR_RECORD) \
	  > $(REPAIR_BUILD)/cut/classes.txt 2>&1
	grep "chain 5 position .* the chain is cut or out of order" $(REPAIR_BUILD)/cut/classes.txt
