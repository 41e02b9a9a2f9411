THREADS ?= 4
FLOW_BUILD ?= build/flow
FLOW_RESULTS ?= $(FLOW_BUILD)/results/asap7/rim/base
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYPNR ?= $(shell command -v laypnr)

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/bench.patch eco/rtl.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH := $(ECO_SRC)/tb/rim_tb.sv
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/rim/eco1
ECO_LOGS := $(FLOW_BUILD)/logs/asap7/rim/eco1
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/rim/eco1
ECO_RECORD := $(FLOW_BUILD)/scan_chains_eco1.tsv
ECO_PARASITICS ?= build/signoff/rim_extraction/parasitics
ECO_ROUNDS := 3
# The flow's list without its RVT bar: the 1.1 layout is past its Vt recovery, and RVT hold
# buffers leak least.
ECO_DONT_USE := $(filter-out *_ASAP7_75t_R,$(FLOW_DONT_USE))
ECO_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ECO_PLATFORM)/lef/fakeram_256x64.lef $(ECO_PLATFORM)/lef/fakeregfile_128x64.lef
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach vt,LVT SLVT RVT,$(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeregfile_128x64.lib
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=eco1 SKIP_REPORT_METRICS=1

.PHONY: eco-src eco-synth eco-cones eco-layout eco-bench eco-xcheck eco-signoff eco-leakage FORCE

define eco_stamp
$(ECO_BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# PATCHED COPY
# The frozen RTL and bench with the bench patch first and the RTL patch second, under build/.
$(eval $(call eco_stamp,src,$(RTL_FILES) tb/rim_tb.sv $(ECO_PATCHES)))

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_BUILD)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) tb/rim_tb.sv $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# SYNTHESIS
# The same script as the frozen design's.
$(eval $(call eco_stamp,synth,$(ECO_SRC)/patched constraints/rim_func.sdc tools/synth.tcl))

eco-synth: $(ECO_BUILD)/synth/rim.v

$(ECO_BUILD)/synth/rim.v: $(ECO_BUILD)/stamps/synth.sha
	mkdir -p $(ECO_BUILD)/synth
	gatesyn tools/synth.tcl rim $(ECO_BUILD)/synth $(THREADS) constraints/rim_func.sdc $(ECO_RTL_FILES) \
	  > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	test -s $@
	grep -E "^(cells|registers|area) " $(ECO_BUILD)/synth/results.txt

# CHANGED CONES
# Registers and outputs whose logic differs between the two synthesized netlists, with the cones
# that the layout takes from the patched one.
$(eval $(call eco_stamp,cones,$(FLOW_BUILD)/synth/rim.v $(ECO_BUILD)/synth/rim.v scripts/eco_cones.py))

eco-cones: $(ECO_BUILD)/cones/patch.tcl

$(ECO_BUILD)/cones/patch.tcl: $(ECO_BUILD)/stamps/cones.sha
	mkdir -p $(ECO_BUILD)/cones
	set -o pipefail; python3 scripts/eco_cones.py $(FLOW_BUILD)/synth/rim.v $(ECO_BUILD)/synth/rim.v --lib $(ECO_LIBS) \
	  --threads $(THREADS) --tcl $@.new --json $(ECO_BUILD)/cones/summary.json | tee $(ECO_BUILD)/cones/summary.txt
	mv $@.new $@

# LAYOUT
# Round 1 edits the signed-off database with the sign-off's parasitics, repairs the new paths and
# routes them. Each round is then timed from OpenROAD's extraction, one corner a session, and any
# failing endpoint gets another round. The last round becomes the variant's 6_1_fill.odb.
$(eval $(call eco_stamp,layout,tools/eco.mk $(FLOW_RESULTS)/6_final.def $(ECO_BUILD)/cones/patch.tcl $(FLOW_BUILD)/scan_chains.tsv \
  $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef constraints/rim_func.sdc flow/config.mk \
  flow/eco.tcl flow/eco_steps.tcl flow/eco_repair.tcl flow/eco_timing.tcl))

eco-layout: $(ECO_RESULTS)/6_final.gds

# The signed-off layout's DEF and database come with its GDS, and its parasitics from the sign-off's
# extraction alone, in a folder of its own, so that a whole sign-off of the 1.1 layout may run
# beside it.
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.gds ;

$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef &: $(FLOW_RESULTS)/6_final.gds
	signoff run signoff/rim.toml -j $(THREADS) --only parasitics --out $(ECO_PARASITICS:/parasitics=)
	test -s $(ECO_PARASITICS)/SS.spef
	test -s $(ECO_PARASITICS)/FF.spef

$(ECO_RESULTS)/6_final.gds: $(ECO_BUILD)/stamps/layout.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	RIM_ODB=$(FLOW_RESULTS)/6_final.odb RIM_SPEF_SLOW=$(ECO_PARASITICS)/SS.spef RIM_SPEF_FAST=$(ECO_PARASITICS)/FF.spef \
	  RIM_SDC=constraints/rim_func.sdc RIM_SCAN_EN_FREE=1 RIM_PATCH=$(ECO_BUILD)/cones/patch.tcl \
	  RIM_RECORD=$(FLOW_BUILD)/scan_chains.tsv RIM_RECORD_OUT=$(ECO_RECORD) RIM_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  RIM_REPORTS=$(ECO_REPORTS) RIM_OUT=$(ECO_RESULTS)/eco_1.odb RIM_DONT_USE='$(ECO_DONT_USE)' \
	  $(LAYPNR) -threads $(THREADS) -exit flow/eco.tcl > $(ECO_LOGS)/eco_1.log 2>&1 \
	  || { grep -E "^eco:|ERROR|Error" $(ECO_LOGS)/eco_1.log | tail -20; exit 1; }
	grep "^eco:" $(ECO_LOGS)/eco_1.log
	round=1; \
	while :; do \
	  RIM_ODB=$(ECO_RESULTS)/eco_$$round.odb RIM_DEF=$(ECO_RESULTS)/eco_$$round.def $(LAYPNR) -exit flow/write_def.tcl \
	    > $(ECO_LOGS)/eco_$${round}_def.log 2>&1 || exit 1; \
	  RIM_LEFS="$(ECO_LEFS)" RIM_DEF=$(ECO_RESULTS)/eco_$$round.def RIM_RC=$(ECO_PLATFORM)/setRC.tcl \
	    RIM_RULES=$(ECO_PLATFORM)/rcx_patterns.rules RIM_OUT=$(ECO_RESULTS)/eco_$$round.spef \
	    openroad -no_init -threads $(THREADS) -exit flow/views_spef.tcl > $(ECO_LOGS)/eco_$${round}_spef.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_$${round}_spef.log; exit 1; }; \
	  for corner in slow fast; do \
	    RIM_CORNER=$$corner RIM_LEFS="$(ECO_LEFS)" RIM_DEF=$(ECO_RESULTS)/eco_$$round.def \
	      RIM_SPEF=$(ECO_RESULTS)/eco_$$round.spef RIM_SDC=constraints/rim_func.sdc RIM_SCAN_EN_FREE=1 \
	      RIM_OUT=$(ECO_REPORTS)/eco_$${round}_$$corner openroad -threads $(THREADS) -exit flow/eco_timing.tcl \
	      > $(ECO_LOGS)/eco_$${round}_timing_$$corner.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_$${round}_timing_$$corner.log; exit 1; }; \
	    grep "^eco timing:" $(ECO_LOGS)/eco_$${round}_timing_$$corner.log || exit 1; \
	  done; \
	  failing=$$(cat $(ECO_REPORTS)/eco_$${round}_slow.failing $(ECO_REPORTS)/eco_$${round}_fast.failing | wc -l); \
	  echo "eco: round $$round leaves $$failing failing endpoints on the extracted layout"; \
	  [ $$failing = 0 ] && break; \
	  [ $$round -ge $(ECO_ROUNDS) ] && { echo "eco: still failing after $(ECO_ROUNDS) rounds"; exit 1; }; \
	  next=$$((round + 1)); \
	  RIM_ODB=$(ECO_RESULTS)/eco_$$round.odb RIM_SPEF=$(ECO_RESULTS)/eco_$$round.spef RIM_SDC=constraints/rim_func.sdc \
	    RIM_SCAN_EN_FREE=1 RIM_ROUND=$$next RIM_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RIM_REPORTS=$(ECO_REPORTS) \
	    RIM_OUT=$(ECO_RESULTS)/eco_$$next.odb RIM_DONT_USE='$(ECO_DONT_USE)' $(LAYPNR) -threads $(THREADS) -exit flow/eco_repair.tcl \
	    > $(ECO_LOGS)/eco_$$next.log 2>&1 || { grep -E "^eco:|ERROR|Error" $(ECO_LOGS)/eco_$$next.log | tail -20; exit 1; }; \
	  grep "^eco:" $(ECO_LOGS)/eco_$$next.log; \
	  round=$$next; \
	done; \
	cp $(ECO_RESULTS)/eco_$$round.odb $(ECO_RESULTS)/6_1_fill.odb; \
	cp $(ECO_RESULTS)/eco_$$round.def $(ECO_RESULTS)/6_1_fill.def
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	test -s $@

# BENCH
# Every run of the patched bench on the patched RTL, as the frozen design's quick bench runs.
eco-bench: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/bench RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES=$(ECO_BENCH)

# FOUR-STATE RESET CHECK
# The frozen design's check on the ECO's routed netlist, with the kit's cell models.
ECO_XCHECK := $(ECO_BUILD)/xcheck

eco-xcheck: $(ECO_RESULTS)/6_final.gds
	rm -rf $(ECO_XCHECK)
	mkdir -p $(ECO_XCHECK)
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(ECO_RESULTS)/6_final.v > $(ECO_XCHECK)/rim_cells.v
	poppy sim -nospecify --threads $(THREADS) --top rim_xcheck_tb $(ECO_SRC)/rtl/rim_pkg.sv $(ECO_XCHECK)/rim_cells.v $(KIT_MODELS) $(MACRO_MODELS) \
	  tb/rim_xcheck_tb.sv > $(ECO_XCHECK)/sim.log 2>&1; echo $$? > $(ECO_XCHECK)/exit_code
	grep -E "ERROR|FATAL|XCHECK|reset released|ID read" $(ECO_XCHECK)/sim.log | head -12
	test "$$(cat $(ECO_XCHECK)/exit_code)" = 0
	grep -q "^XCHECK PASS" $(ECO_XCHECK)/sim.log

# SIGN-OFF
# The ECO from the signed-off layout and its parasitics, the project's own checks of its layout
# (floorplan and scan, clock report, Vt mix, scan flush through the new chains, four-state reset
# check), then the sign-off command with the ECO's configuration.
eco-signoff: $(ECO_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --plan $(FLOW_BUILD)/floorplan/plan.json \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.def --def $(ECO_RESULTS)/6_1_fill.def --lef $(FLOOR_LEFS)
	$(MAKE) -f tools/flow.mk --no-print-directory clock-report FLOW_BUILD=$(ECO_BUILD) FLOW_RESULTS=$(ECO_RESULTS) \
	  RIM_STAGE=6_final RIM_EXTRACT=1
	set -o pipefail; python3 scripts/vt_mix.py $(ECO_RESULTS)/6_final.def --check | tee $(ECO_BUILD)/vt_mix.txt
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_RECORD=$(ECO_RECORD)
	$(MAKE) --no-print-directory eco-xcheck
	signoff run signoff/rim_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/rim_eco1

# LEAKAGE AT THE TYPICAL CORNER
eco-leakage: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_BUILD)/power
	RIM_ODB=$(ECO_RESULTS)/6_final.odb RIM_SDC=constraints/rim_func.sdc RIM_OUT=$(ECO_BUILD)/power/leakage_tt.rpt \
	  $(LAYPNR) -exit flow/leakage.tcl > $(ECO_BUILD)/power/leakage_tt.log
	grep -E "^(Group|Sequential|Combinational|Clock|Macro|Total)" $(ECO_BUILD)/power/leakage_tt.rpt
