# RELEASE 1.5: METAL-ONLY ECO ON THE SPARE BASE
# CTRL.SINGLE as a difference patch in spare cells (eco/single/spare_patch.txt) on the routed spare
# base, proved against the patched RTL's synthesis, then wired to the nearest free spares and
# routed again, with no cell added, removed, moved or resized. The result is the flow variant eco2
# in the spare base's work tree.
SPARE_BUILD ?= build/spare
SPARE_SIGNOFF ?= signoff/rim_spare.toml
SPARE_RECORD ?= $(SPARE_BUILD)/spares.tsv
ECO2_BUILD := build/eco2
ECO2_PATCH := eco/single/spare_patch.txt
ECO2_BASE := $(SPARE_BUILD)/results/asap7/rim/spare
ECO2_RESULTS := $(SPARE_BUILD)/results/asap7/rim/eco2
ECO2_LOGS := $(SPARE_BUILD)/logs/asap7/rim/eco2
ECO2_REPORTS := $(SPARE_BUILD)/reports/asap7/rim/eco2
ECO2_SYNTH := build/single/synth/rim.v
ECO2_PARASITICS ?= build/signoff/rim_spare_extraction/parasitics
ECO2_SIGNAL_LAYERS = $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk)-$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)
ECO2_POWER_LAYERS := M8 M9 V7 V8
ECO2_TECH_LEF := $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(SPARE_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=eco2 SKIP_REPORT_METRICS=1

# The proof holds scan_en low and leaves out the chain ends, as the sign-off's [[inserted]] entry does.
ECO2_PROVE = python3 scripts/eco_difference.py $(ECO2_BASE)/6_final.v $(ECO2_SYNTH) --spares $(SPARE_RECORD) \
  --lib $(ECO_LIBS) --hold scan_en=0 --inserted 'scan_out*' --threads $(THREADS)

.PHONY: eco2-patch eco2-prove eco2-layout eco2-timing eco2-layers eco2-xcheck eco2-signoff \
  eco2-clock-fault eco2-budget-fault eco2-proof-fault eco2-layers-fault

define eco2_stamp
$(ECO2_BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $(ECO2_BUILD)/stamps
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# The spare base comes from its own work tree (tools/spare.mk), its parasitics from the extraction
# of its sign-off configuration in a folder of their own. Inside that work tree's own make these
# files are the flow's, so the rules stand only outside it.
ifneq ($(FLOW_RESULTS),$(ECO2_BASE))
$(ECO2_BASE)/6_final.v $(ECO2_BASE)/6_final.def $(ECO2_BASE)/6_final.odb $(SPARE_RECORD): $(ECO2_BASE)/6_final.gds ;

$(ECO2_BASE)/6_final.gds:
	$(MAKE) --no-print-directory spare-final
endif

# PATCH
# Form, spare types, budget, references into the base netlist and the flop's clock, without the
# solver.
eco2-patch: $(ECO2_BASE)/6_final.v $(ECO2_SYNTH) $(SPARE_RECORD)
	$(ECO2_PROVE) --patch $(ECO2_PATCH) --no-proof

# PROOF
# Every register input that the patch reaches is proved equal to the patched synthesis; every other
# one must keep its function. The layout stages take the patch only from here.
$(eval $(call eco2_stamp,prove,$(ECO2_BASE)/6_final.v $(ECO2_SYNTH) $(SPARE_RECORD) $(ECO2_PATCH) \
  scripts/eco_difference.py scripts/eco_cones.py))

eco2-prove: $(ECO2_BUILD)/patch/patch.tcl

$(ECO2_BUILD)/patch/patch.tcl: $(ECO2_BUILD)/stamps/prove.sha
	mkdir -p $(ECO2_BUILD)/patch
	rm -f $@
	set -o pipefail; $(ECO2_PROVE) --patch $(ECO2_PATCH) --tcl $@.new --json $(ECO2_BUILD)/patch/summary.json \
	  | tee $(ECO2_BUILD)/patch/summary.txt
	mv $@.new $@

# LAYOUT
# Each patch cell takes the nearest free spare of its type, a flop's type naming its clock. The
# spares' pins and the moved pins are wired on the routed base, the touched nets routed again
# incrementally, and the result extracted and timed at both corners in both modes. An endpoint
# below ECO2_MARGIN whose path runs through the patch's spares sends those spares out of the next
# round's choice; the stage stops when the failing paths pass through no spare of the patch, or
# after ECO2_ROUNDS choices. It never adds a cell.
ECO2_ROUNDS := 3
ECO2_MARGIN ?= 0

$(eval $(call eco2_stamp,layout,tools/eco2.mk $(ECO2_BASE)/6_final.odb $(ECO2_BUILD)/patch/patch.tcl $(SPARE_RECORD) \
  flow/config.mk flow/spare_assign.tcl flow/spare_eco.tcl flow/spare_paths.tcl flow/eco_timing.tcl flow/views_spef.tcl \
  constraints/rim_func.sdc constraints/rim_shift.sdc))

eco2-layout: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_BUILD)/stamps/layout.sha
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	excluded=""; round=1; \
	while :; do \
	  RIM_ODB=$(ECO2_BASE)/6_final.odb RIM_PATCH=$(ECO2_BUILD)/patch/patch.tcl RIM_RECORD=$(SPARE_RECORD) \
	    RIM_EXCLUDE="$$excluded" RIM_OUT=$(ECO2_REPORTS)/assignment_$$round.tsv $(LAYPNR) -exit flow/spare_assign.tcl \
	    > $(ECO2_LOGS)/assign_$$round.log 2>&1 || { tail -5 $(ECO2_LOGS)/assign_$$round.log; exit 1; }; \
	  grep "^spare assignment:" $(ECO2_LOGS)/assign_$$round.log; \
	  RIM_ODB=$(ECO2_BASE)/6_final.odb RIM_PATCH=$(ECO2_BUILD)/patch/patch.tcl RIM_ASSIGN=$(ECO2_REPORTS)/assignment_$$round.tsv \
	    RIM_SIGNAL_LAYERS=$(ECO2_SIGNAL_LAYERS) RIM_REPORT_PREFIX=$(ECO2_REPORTS)/spare_eco_$$round RIM_OUT=$(ECO2_RESULTS)/eco_$$round.odb \
	    $(LAYPNR) -threads $(THREADS) -exit flow/spare_eco.tcl > $(ECO2_LOGS)/eco_$$round.log 2>&1 \
	    || { grep -E "^spare eco:|ERROR|Error" $(ECO2_LOGS)/eco_$$round.log | tail -20; exit 1; }; \
	  grep "^spare eco:" $(ECO2_LOGS)/eco_$$round.log; \
	  RIM_ODB=$(ECO2_RESULTS)/eco_$$round.odb RIM_DEF=$(ECO2_RESULTS)/eco_$$round.def $(LAYPNR) -exit flow/write_def.tcl \
	    > $(ECO2_LOGS)/eco_$${round}_def.log 2>&1 || exit 1; \
	  $(MAKE) -f Makefile --no-print-directory eco2-time ECO2_TIMED=$(ECO2_RESULTS)/eco_$$round.def \
	    ECO2_TIMING=$(ECO2_REPORTS)/eco_$$round ECO2_ASSIGN=$(ECO2_REPORTS)/assignment_$$round.tsv && break; \
	  spares=$$(cut -f3 $(ECO2_REPORTS)/eco_$${round}_*.paths | tr ',' '\n' | sort -u | tr '\n' ' '); \
	  if [ -z "$${spares// }" ]; then \
	    echo "eco2: the failing paths of round $$round pass through no spare of the patch, so no other choice of spares closes them"; \
	    exit 1; \
	  fi; \
	  if [ $$round -ge $(ECO2_ROUNDS) ]; then \
	    echo "eco2: endpoints still fail after $(ECO2_ROUNDS) choices of spares; the stage adds no cell"; \
	    exit 1; \
	  fi; \
	  echo "eco2: round $$round fails through $$spares, which the next round leaves out"; \
	  excluded="$$excluded $$spares"; \
	  round=$$((round + 1)); \
	done; \
	cp $(ECO2_RESULTS)/eco_$$round.odb $(ECO2_RESULTS)/6_1_fill.odb; \
	cp $(ECO2_RESULTS)/eco_$$round.def $(ECO2_RESULTS)/6_1_fill.def; \
	cp $(ECO2_REPORTS)/assignment_$$round.tsv $(ECO2_REPORTS)/assignment.tsv; \
	cp $(ECO2_REPORTS)/spare_eco_$${round}_changes.tsv $(ECO2_REPORTS)/changes.tsv
	cp $(ECO2_BASE)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_BASE)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_ORFS) do-6_report
	$(ECO2_ORFS) do-gds
	test -s $@

# TIMING
# A DEF extracted as sign-off extracts it and timed one corner a session: setup at SS and hold at
# FF, in the functional mode with scan_en free (so shift paths are held at the functional clocks)
# and in the shift mode. Every failing endpoint is listed; any one fails. With ECO2_ASSIGN, the
# endpoints below ECO2_MARGIN are listed with the assigned spares on their paths, and decide; the
# paths are traced only where an endpoint fails or a margin is set, since tracing takes minutes.
ECO2_TIMED ?= $(ECO2_RESULTS)/6_final.def
ECO2_TIMING ?= $(ECO2_REPORTS)/final
ECO2_ASSIGN ?=

.PHONY: eco2-time
eco2-time:
	mkdir -p $(dir $(ECO2_TIMING))
	RIM_LEFS="$(ECO_LEFS)" RIM_DEF=$(ECO2_TIMED) RIM_RC=$(ECO_PLATFORM)/setRC.tcl RIM_RULES=$(ECO_PLATFORM)/rcx_patterns.rules \
	  RIM_OUT=$(ECO2_TIMING).spef openroad -no_init -threads $(THREADS) -exit flow/views_spef.tcl > $(ECO2_TIMING)_spef.log 2>&1 \
	  || { tail -20 $(ECO2_TIMING)_spef.log; exit 1; }
	for mode in func shift; do \
	  for corner in slow fast; do \
	    RIM_CORNER=$$corner RIM_LEFS="$(ECO_LEFS)" RIM_DEF=$(ECO2_TIMED) RIM_SPEF=$(ECO2_TIMING).spef \
	      RIM_SDC=constraints/rim_$$mode.sdc RIM_SCAN_EN_FREE=1 RIM_OUT=$(ECO2_TIMING)_$${mode}_$$corner \
	      openroad -threads $(THREADS) -exit flow/eco_timing.tcl > $(ECO2_TIMING)_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(ECO2_TIMING)_$${mode}_$$corner.log; exit 1; }; \
	    echo "$$mode: $$(grep '^eco timing:' $(ECO2_TIMING)_$${mode}_$$corner.log)" || exit 1; \
	    if [ -n "$(ECO2_ASSIGN)" ] && [ ! -s $(ECO2_TIMING)_$${mode}_$$corner.failing ] && [ "$(ECO2_MARGIN)" = 0 ]; then \
	      : > $(ECO2_TIMING)_$${mode}_$$corner.paths; \
	    elif [ -n "$(ECO2_ASSIGN)" ]; then \
	      RIM_CORNER=$$corner RIM_LEFS="$(ECO_LEFS)" RIM_DEF=$(ECO2_TIMED) RIM_SPEF=$(ECO2_TIMING).spef \
	        RIM_SDC=constraints/rim_$$mode.sdc RIM_SCAN_EN_FREE=1 RIM_ASSIGN=$(ECO2_ASSIGN) RIM_MARGIN=$(ECO2_MARGIN) \
	        RIM_OUT=$(ECO2_TIMING)_$${mode}_$$corner.paths openroad -threads $(THREADS) -exit flow/spare_paths.tcl \
	        > $(ECO2_TIMING)_$${mode}_$${corner}_paths.log 2>&1 || { tail -20 $(ECO2_TIMING)_$${mode}_$${corner}_paths.log; exit 1; }; \
	      grep "^spare paths:" $(ECO2_TIMING)_$${mode}_$${corner}_paths.log || exit 1; \
	    fi; \
	  done; \
	done
	failing=$$(cat $(ECO2_TIMING)_*_slow.$(if $(ECO2_ASSIGN),paths,failing) $(ECO2_TIMING)_*_fast.$(if $(ECO2_ASSIGN),paths,failing) | wc -l); \
	  echo "eco2: $$failing endpoints below $(if $(ECO2_ASSIGN),$(ECO2_MARGIN),0) ps on $(ECO2_TIMED)"; \
	  [ $$failing = 0 ] || { head -20 $(ECO2_TIMING)_*.$(if $(ECO2_ASSIGN),paths,failing); exit 1; }

# The base from the sign-off's own parasitics beside the ECO's final layout from its extraction.
eco2-timing: $(ECO2_RESULTS)/6_final.gds $(ECO2_PARASITICS)/SS.spef $(ECO2_PARASITICS)/FF.spef
	mkdir -p $(ECO2_BUILD)/timing
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo SS || echo FF); \
	  for mode in func shift; do \
	    RIM_CORNER=$$corner RIM_LEFS="$(ECO_LEFS)" RIM_DEF=$(ECO2_BASE)/6_final.def RIM_SPEF=$(ECO2_PARASITICS)/$$spef.spef \
	      RIM_SDC=constraints/rim_$$mode.sdc RIM_SCAN_EN_FREE=1 RIM_OUT=$(ECO2_BUILD)/timing/base_$${mode}_$$corner \
	      openroad -threads $(THREADS) -exit flow/eco_timing.tcl > $(ECO2_BUILD)/timing/base_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(ECO2_BUILD)/timing/base_$${mode}_$$corner.log; exit 1; }; \
	    echo "base, $$mode: $$(grep '^eco timing:' $(ECO2_BUILD)/timing/base_$${mode}_$$corner.log)" || exit 1; \
	  done; \
	done
	$(MAKE) -f Makefile --no-print-directory eco2-time ECO2_TIMED=$(ECO2_RESULTS)/6_final.def ECO2_TIMING=$(ECO2_BUILD)/timing/eco

$(ECO2_PARASITICS)/SS.spef $(ECO2_PARASITICS)/FF.spef &: $(ECO2_BASE)/6_final.gds
	signoff run $(SPARE_SIGNOFF) -j $(THREADS) --only parasitics --out $(ECO2_PARASITICS:/parasitics=)
	test -s $(ECO2_PARASITICS)/SS.spef
	test -s $(ECO2_PARASITICS)/FF.spef

# LAYERS
# The base's final DEF against the ECO's, layer by layer: only signal wiring may change, on no
# power layer, and no cell, pin or special net.
eco2-layers: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_BUILD)/layers
	set -o pipefail; python3 scripts/def_layers.py compare $(ECO2_BASE)/6_final.def $(ECO2_RESULTS)/6_final.def \
	  --lef $(ECO2_TECH_LEF) --power-layers $(ECO2_POWER_LAYERS) --out $(ECO2_BUILD)/layers/layers.tsv \
	  | tee $(ECO2_BUILD)/layers/summary.txt

# FOUR-STATE RESET CHECK
# The check of the 1.125 GHz netlists on the ECO's routed netlist, with the kit's cell models.
ECO2_XCHECK := $(ECO2_BUILD)/xcheck

eco2-xcheck: $(ECO2_RESULTS)/6_final.gds single-src
	rm -rf $(ECO2_XCHECK)
	mkdir -p $(ECO2_XCHECK)
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(ECO2_RESULTS)/6_final.v > $(ECO2_XCHECK)/rim_cells.v
	poppy sim -nospecify --threads $(THREADS) --top rim_xcheck_tb $(SINGLE_SRC)/rtl/rim_pkg.sv $(ECO2_XCHECK)/rim_cells.v \
	  $(KIT_MODELS) $(MACRO_MODELS) tb/rim_xcheck_tb.sv > $(ECO2_XCHECK)/sim.log 2>&1; echo $$? > $(ECO2_XCHECK)/exit_code
	grep -E "ERROR|FATAL|XCHECK|reset released|ID read" $(ECO2_XCHECK)/sim.log | head -12
	test "$$(cat $(ECO2_XCHECK)/exit_code)" = 0
	grep -q "^XCHECK PASS" $(ECO2_XCHECK)/sim.log

# SIGN-OFF
# The project's own checks of the ECO layout (floorplan and scan, clock report, Vt mix, scan flush
# through the base's chains, four-state reset check, layers), then the sign-off command with the
# ECO's configuration.
eco2-signoff: $(ECO2_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --plan $(SPARE_BUILD)/floorplan/plan.json --signoff signoff/rim_eco2.toml \
	  --floorplan-def $(ECO2_BASE)/2_floorplan.def --def $(ECO2_RESULTS)/6_1_fill.def --lef $(FLOOR_LEFS)
	$(MAKE) -f tools/flow.mk --no-print-directory clock-report FLOW_BUILD=$(ECO2_BUILD) FLOW_RESULTS=$(ECO2_RESULTS) \
	  RIM_STAGE=6_final RIM_EXTRACT=1
	set -o pipefail; python3 scripts/vt_mix.py $(ECO2_RESULTS)/6_final.def --check | tee $(ECO2_BUILD)/vt_mix.txt
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_RECORD=$(SPARE_BUILD)/scan_chains.tsv
	$(MAKE) --no-print-directory eco2-xcheck
	$(MAKE) --no-print-directory eco2-layers
	signoff run signoff/rim_eco2.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/rim_eco2

# FAULTS
# A record that offers only the flops on axil_clk must stop the assignment of SINGLE, a clk register.
ECO2_FAULT := $(ECO2_BUILD)/fault

eco2-clock-fault: $(ECO2_BUILD)/patch/patch.tcl $(ECO2_BASE)/6_final.odb
	mkdir -p $(ECO2_FAULT)
	awk -F'\t' 'NR == 1 || $$7 != "clk"' $(SPARE_RECORD) > $(ECO2_FAULT)/axil_clk_flops.tsv
	grep -q "axil_clk" $(ECO2_FAULT)/axil_clk_flops.tsv
	! RIM_ODB=$(ECO2_BASE)/6_final.odb RIM_PATCH=$(ECO2_BUILD)/patch/patch.tcl RIM_RECORD=$(ECO2_FAULT)/axil_clk_flops.tsv \
	  RIM_OUT=$(ECO2_FAULT)/assignment.tsv $(LAYPNR) -exit flow/spare_assign.tcl > $(ECO2_FAULT)/clock.log 2>&1
	grep "no free spare of type SDFH/clk is left for single" $(ECO2_FAULT)/clock.log

# A copy of the patch with an inverter pair and a buffer in front of the read data bit: 16 cells,
# one over the budget, which must stop the patch before the solver.
eco2-budget-fault: $(ECO2_BASE)/6_final.v $(ECO2_SYNTH) $(SPARE_RECORD)
	mkdir -p $(ECO2_FAULT)
	sed -e 's|^move  u_axil.s_axil_rdata\[1\]$$_SDFF_PP0_/D  read_data1/Y|gate  delay0 INV A=read_data1/Y\ngate  delay1 INV A=delay0/Y\ngate  delay2 BUF A=delay1/Y\nmove  u_axil.s_axil_rdata[1]$$_SDFF_PP0_/D  delay2/Y|' \
	  $(ECO2_PATCH) > $(ECO2_FAULT)/over_budget.txt
	test "$$(grep -c '^gate' $(ECO2_FAULT)/over_budget.txt)" = "$$(($$(grep -c '^gate' $(ECO2_PATCH)) + 3))"
	! $(ECO2_PROVE) --patch $(ECO2_FAULT)/over_budget.txt --no-proof > $(ECO2_FAULT)/budget.log 2>&1
	grep "the patch takes 16 spare cells, over its budget of 15" $(ECO2_FAULT)/budget.log

# A copy of the patch whose run stop reads the stop command without the reset: the run state's
# next value then differs from the patched synthesis, and the proof must say so.
eco2-proof-fault: $(ECO2_BASE)/6_final.v $(ECO2_SYNTH) $(SPARE_RECORD)
	mkdir -p $(ECO2_FAULT)
	sed -e 's|^gate  stop_reset_n      INV    A=u_seq._1336_/Y|gate  stop_reset_n      INV    A=u_ctrl._192_/Y|' \
	  $(ECO2_PATCH) > $(ECO2_FAULT)/wrong.txt
	! cmp -s $(ECO2_PATCH) $(ECO2_FAULT)/wrong.txt
	! $(ECO2_PROVE) --patch $(ECO2_FAULT)/wrong.txt --tcl $(ECO2_FAULT)/wrong.tcl --json $(ECO2_FAULT)/wrong.json \
	  > $(ECO2_FAULT)/proof.log 2>&1
	grep "u_seq.run_state\[0\]\$$_SDFF_PP0_/D DIFFERS" $(ECO2_FAULT)/proof.log
	grep "patched inputs not proved equal" $(ECO2_FAULT)/proof.log

# A copy of the ECO's DEF with an M9 strap moved by one unit and a cell by a site must fail the
# layers report on both.
eco2-layers-fault: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_FAULT)
	python3 scripts/def_layers.py fault $(ECO2_RESULTS)/6_final.def --layer M9 --cell spare_g00_inv0 --out $(ECO2_FAULT)/doctored.def
	test "$$(diff $(ECO2_RESULTS)/6_final.def $(ECO2_FAULT)/doctored.def | grep -c '^>')" = 2
	! python3 scripts/def_layers.py compare $(ECO2_BASE)/6_final.def $(ECO2_FAULT)/doctored.def --lef $(ECO2_TECH_LEF) \
	  --power-layers $(ECO2_POWER_LAYERS) --out $(ECO2_FAULT)/layers.tsv > $(ECO2_FAULT)/layers.log 2>&1
	grep "FAIL special net VDD changed\|FAIL special net VSS changed" $(ECO2_FAULT)/layers.log
	grep "FAIL cell spare_g00_inv0" $(ECO2_FAULT)/layers.log
