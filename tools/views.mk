THREADS ?= 4
FLOW_BUILD ?= build/flow
FLOW_RESULTS ?= $(FLOW_BUILD)/results/asap7/rim/base
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYPNR ?= $(shell command -v laypnr)

VIEWS_BUILD := build/views
VIEWS_STAMPS := $(VIEWS_BUILD)/stamps
VIEWS_WORK := $(VIEWS_BUILD)/work
VIEWS_LOGS := $(VIEWS_BUILD)/logs
VIEWS_CORNERS := slow typical fast

VIEWS_LAYOUT := $(FLOW_RESULTS)/6_final.odb
VIEWS_PLAN := $(FLOW_BUILD)/floorplan/plan.tcl
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
VIEWS_MODEL_SDC := $(VIEWS_WORK)/rim_func_model.sdc
VIEWS_PORTS := $(VIEWS_WORK)/ports.txt

# ASAP7 has one set of extraction rules, so the slow, typical and fast SPEF carry the same wires.
VIEWS_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/rim_$(corner).spef)
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/rim_$(corner).lib)
VIEWS_SDCS := $(VIEWS_BUILD)/rim_func.sdc $(VIEWS_BUILD)/rim_shift.sdc

.PHONY: views views-check views-check-lef views-check-liberty views-check-spef FORCE

# CONTENT STAMPS
# $(VIEWS_STAMPS)/NAME.sha changes only when the listed files change.
define views_stamp
$(VIEWS_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(VIEWS_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call views_stamp,gds,$(FLOW_RESULTS)/6_final.gds))
$(eval $(call views_stamp,lef,$(VIEWS_LAYOUT) $(VIEWS_PLAN) flow/views_lef.tcl))
$(eval $(call views_stamp,netlist,$(VIEWS_LAYOUT) flow/views_netlist.tcl))
$(eval $(call views_stamp,model_sdc,constraints/rim_func.sdc))
$(eval $(call views_stamp,sdc_func,constraints/rim_func.sdc))
$(eval $(call views_stamp,sdc_shift,constraints/rim_shift.sdc))
$(eval $(call views_stamp,ports,$(RTL_FILES) $(VIEWS_MODELS)))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,spef_$(corner),$(VIEWS_LAYOUT) $(VIEWS_RULES) flow/views_spef.tcl)))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_stamp,lib_$(corner),$(VIEWS_LAYOUT) $(VIEWS_BUILD)/rim_$(corner).spef \
  $(VIEWS_MODEL_SDC) flow/views_liberty.tcl flow/views_corner.tcl)))

# HAND-OFF VIEWS
# Each view is written beside its target and moved into place only when its step has passed.
views: $(VIEWS_BUILD)/rim.gds $(VIEWS_BUILD)/rim.lef $(VIEWS_BUILD)/rim.v $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)
	@ls -l $^

$(VIEWS_BUILD)/rim.gds: $(VIEWS_STAMPS)/gds.sha
	cp $(FLOW_RESULTS)/6_final.gds $@.new
	mv $@.new $@

# ABSTRACT
# Pins on their layers, obstructions on M1-M8, the M9 straps as supply pins.
$(VIEWS_BUILD)/rim.lef: $(VIEWS_STAMPS)/lef.sha
	@mkdir -p $(VIEWS_LOGS)
	RIM_ODB=$(VIEWS_LAYOUT) RIM_PLAN=$(VIEWS_PLAN) RIM_OUT=$@.new $(LAYPNR) -exit flow/views_lef.tcl \
	  > $(VIEWS_LOGS)/lef.log 2>&1 || { tail -20 $(VIEWS_LOGS)/lef.log; exit 1; }
	grep "^abstract:" $(VIEWS_LOGS)/lef.log
	mv $@.new $@

$(VIEWS_BUILD)/rim.v: $(VIEWS_STAMPS)/netlist.sha
	@mkdir -p $(VIEWS_LOGS)
	RIM_ODB=$(VIEWS_LAYOUT) RIM_OUT=$@.new $(LAYPNR) -exit flow/views_netlist.tcl \
	  > $(VIEWS_LOGS)/netlist.log 2>&1 || { tail -20 $(VIEWS_LOGS)/netlist.log; exit 1; }
	mv $@.new $@

# PARASITICS
$(VIEWS_SPEFS): $(VIEWS_BUILD)/rim_%.spef: $(VIEWS_STAMPS)/spef_%.sha
	@mkdir -p $(VIEWS_LOGS)
	RIM_ODB=$(VIEWS_LAYOUT) RIM_RULES=$(VIEWS_RULES) RIM_OUT=$@.new $(LAYPNR) -threads $(THREADS) -exit flow/views_spef.tcl \
	  > $(VIEWS_LOGS)/spef_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/spef_$*.log; exit 1; }
	mv $@.new $@

# TIMING MODELS
# The model counts a driving cell into every arc, so it is written from a copy of the functional
# constraints without set_driving_cell. scan_en stays free, as in the flow, so that the scan ports
# keep their arcs.
$(VIEWS_MODEL_SDC): $(VIEWS_STAMPS)/model_sdc.sha
	@mkdir -p $(VIEWS_WORK)
	grep -q '^[[:space:]]*set_driving_cell' constraints/rim_func.sdc
	! grep -q '^[[:space:]]*set_driving_cell.*\\$$' constraints/rim_func.sdc
	sed '/^[[:space:]]*set_driving_cell/d' constraints/rim_func.sdc > $@.new
	! grep -n "set_driving_cell" $@.new
	mv $@.new $@

$(VIEWS_LIBS): $(VIEWS_BUILD)/rim_%.lib: $(VIEWS_STAMPS)/lib_%.sha
	@mkdir -p $(VIEWS_LOGS)
	RIM_CORNER=$* RIM_ODB=$(VIEWS_LAYOUT) RIM_SDC=$(VIEWS_MODEL_SDC) RIM_SPEF=$(VIEWS_BUILD)/rim_$*.spef RIM_SCAN_EN_FREE=1 \
	  RIM_OUT=$@.new $(LAYPNR) -threads $(THREADS) -exit flow/views_liberty.tcl \
	  > $(VIEWS_LOGS)/lib_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/lib_$*.log; exit 1; }
	grep "^timing model:" $(VIEWS_LOGS)/lib_$*.log
	mv $@.new $@

# CONSTRAINTS
$(VIEWS_BUILD)/rim_func.sdc: $(VIEWS_STAMPS)/sdc_func.sha
	cp constraints/rim_func.sdc $@

$(VIEWS_BUILD)/rim_shift.sdc: $(VIEWS_STAMPS)/sdc_shift.sha
	cp constraints/rim_shift.sdc $@

# CHECKS
# VIEWS_CHECK_DIR names the folder of views to check, build/views unless given; the results go to
# its check/ folder. Each check must print its PASS line.
VIEWS_CHECK_DIR ?= $(VIEWS_BUILD)
VIEWS_CHECK_OUT = $(VIEWS_CHECK_DIR)/check

$(VIEWS_PORTS): $(VIEWS_STAMPS)/ports.sha
	@mkdir -p $(VIEWS_WORK)
	yosys -q -p "read_slang --top rim $(RTL_FILES) $(VIEWS_MODELS); tee -q -o $@.new portlist -m rim"
	mv $@.new $@

views-check: views-check-lef views-check-liberty views-check-spef

views-check-lef: views $(VIEWS_PORTS)
	@mkdir -p $(VIEWS_CHECK_OUT)
	RIM_TECH_LEF=$(VIEWS_TECH_LEF) RIM_LEF=$(VIEWS_CHECK_DIR)/rim.lef RIM_PLAN=$(VIEWS_PLAN) RIM_PORTS=$(VIEWS_PORTS) \
	  openroad -no_init -exit flow/views_check_lef.tcl > $(VIEWS_CHECK_OUT)/lef.log 2>&1; \
	  grep "lef check:" $(VIEWS_CHECK_OUT)/lef.log || tail -5 $(VIEWS_CHECK_OUT)/lef.log
	grep -q "^lef check: PASS" $(VIEWS_CHECK_OUT)/lef.log

# Slow first: each faster corner is held to the slower one's clock-to-output.
views-check-liberty: views $(VIEWS_PORTS)
	@mkdir -p $(VIEWS_CHECK_OUT)
	slower=""; \
	for corner in $(VIEWS_CORNERS); do \
	  env RIM_CORNER=$$corner RIM_LIB=$(VIEWS_CHECK_DIR)/rim_$$corner.lib RIM_PORTS=$(VIEWS_PORTS) \
	    RIM_OUT=$(VIEWS_CHECK_OUT)/liberty_$$corner.txt $${slower:+RIM_SLOWER=$$slower} \
	    sta -no_init -exit flow/views_check_liberty.tcl > $(VIEWS_CHECK_OUT)/liberty_$$corner.log 2>&1; \
	  grep "liberty check:" $(VIEWS_CHECK_OUT)/liberty_$$corner.log || tail -5 $(VIEWS_CHECK_OUT)/liberty_$$corner.log; \
	  grep -q "^liberty check: PASS" $(VIEWS_CHECK_OUT)/liberty_$$corner.log || exit 1; \
	  slower=$(VIEWS_CHECK_OUT)/liberty_$$corner.txt; \
	done

views-check-spef: views
	@mkdir -p $(VIEWS_CHECK_OUT)
	for corner in $(VIEWS_CORNERS); do \
	  RIM_CORNER=$$corner RIM_NETLIST=$(VIEWS_CHECK_DIR)/rim.v RIM_SPEF=$(VIEWS_CHECK_DIR)/rim_$$corner.spef \
	    sta -no_init -exit flow/views_check_spef.tcl > $(VIEWS_CHECK_OUT)/spef_$$corner.log 2>&1; \
	  grep "spef check:" $(VIEWS_CHECK_OUT)/spef_$$corner.log || tail -5 $(VIEWS_CHECK_OUT)/spef_$$corner.log; \
	  grep -q "^spef check: PASS" $(VIEWS_CHECK_OUT)/spef_$$corner.log || exit 1; \
	done
