THREADS ?= 4
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_BUILD := build/checks
PLACED_NETLIST ?= $(CHECKS_BUILD)/netlist/rim_place.v

CHECK_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(KIT_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_MODEL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(KIT_MODEL_DIR)/empty.v

.PHONY: xcheck xcheck-fault scan-flush scan-flush-fault

# FOUR-STATE RESET CHECK
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck

define xcheck_run
	mkdir -p $(1)
	poppy sim --threads $(THREADS) --top rim_xcheck_tb $(2) $(CHECK_MODELS) tb/rim_xcheck_tb.sv \
	  > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
	grep -E "ERROR|FATAL|XCHECK|reset released|ID read" $(1)/sim.log | head -12
endef

xcheck:
	rm -rf $(XCHECK_BUILD)/pass
	$(call xcheck_run,$(XCHECK_BUILD)/pass,$(RTL_FILES))
	test "$$(cat $(XCHECK_BUILD)/pass/exit_code)" = 0
	grep -q "^XCHECK PASS" $(XCHECK_BUILD)/pass/sim.log

# A copy of the RTL in which the AXI4-Lite read address ready loses its reset. The check must
# report that output unknown.
xcheck-fault:
	rm -rf $(XCHECK_BUILD)/fault
	mkdir -p $(XCHECK_BUILD)/fault/rtl
	cp $(RTL_FILES) $(XCHECK_BUILD)/fault/rtl/
	sed -i "0,/s_axil_arready <= 1'b0;/{/s_axil_arready <= 1'b0;/d}" $(XCHECK_BUILD)/fault/rtl/rim_axil.sv
	! cmp -s rtl/rim_axil.sv $(XCHECK_BUILD)/fault/rtl/rim_axil.sv
	$(call xcheck_run,$(XCHECK_BUILD)/fault,$(addprefix $(XCHECK_BUILD)/fault/,$(RTL_FILES)))
	test "$$(cat $(XCHECK_BUILD)/fault/exit_code)" != 0
	grep -q "unknown control output:.*s_axil_arready" $(XCHECK_BUILD)/fault/sim.log
	grep -q "^FATAL.*XCHECK FAIL" $(XCHECK_BUILD)/fault/sim.log

# SCAN FLUSH TEST
# Chain lengths and polarities are traced from the netlist and held to the stitch record. The
# kit's cell models exist for RVT only; every L and SL cell does what its R twin does, so the
# simulated copy names the R cells.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_RECORD ?= $(if $(filter $(PLACED_NETLIST),$(SCAN_NETLIST)),$(FLOW_BUILD)/scan_chains_place.tsv,$(FLOW_BUILD)/scan_chains.tsv)
SCAN_BUILD := $(CHECKS_BUILD)/scan

define scan_run
	mkdir -p $(1)
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(2) > $(1)/rim_cells.v
	poppy sim -nospecify --threads $(THREADS) --top rim_scan_tb +incdir+$(SCAN_BUILD)/chains tb/rim_scan_tb.sv \
	  $(1)/rim_cells.v $(KIT_MODELS) $(MACRO_MODELS) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
	grep -E "ERROR|FATAL|SCAN FLUSH|clock gates" $(1)/sim.log | head -12
endef

define scan_trace
	rm -rf $(SCAN_BUILD)/chains
	mkdir -p $(SCAN_BUILD)/chains
	python3 scripts/scan_chains.py trace $(SCAN_NETLIST) --record $(SCAN_RECORD) \
	  --out $(SCAN_BUILD)/chains/rim_scan_chains.svh
endef

scan-flush: $(SCAN_NETLIST) $(SCAN_RECORD)
	rm -rf $(SCAN_BUILD)/pass
	$(scan_trace)
	$(call scan_run,$(SCAN_BUILD)/pass,$(SCAN_NETLIST))
	test "$$(cat $(SCAN_BUILD)/pass/exit_code)" = 0
	grep -q "^SCAN FLUSH PASS" $(SCAN_BUILD)/pass/sim.log

# Two copies of the netlist against the chains of the real one: chain 5 cut in its middle, and
# the clock gate with the most registers behind it losing its test enable (the case of design
# review R3). Each must fail.
scan-flush-fault: $(SCAN_NETLIST) $(SCAN_RECORD)
	rm -rf $(SCAN_BUILD)/cut $(SCAN_BUILD)/untest
	$(scan_trace)
	mkdir -p $(SCAN_BUILD)/cut $(SCAN_BUILD)/untest
	python3 scripts/scan_chains.py cut $(SCAN_NETLIST) --chain 5 --out $(SCAN_BUILD)/cut/rim_cut.v
	$(call scan_run,$(SCAN_BUILD)/cut,$(SCAN_BUILD)/cut/rim_cut.v)
	test "$$(cat $(SCAN_BUILD)/cut/exit_code)" != 0
	grep -q "^FATAL.*SCAN FLUSH FAIL" $(SCAN_BUILD)/cut/sim.log
	python3 scripts/scan_chains.py untest $(SCAN_NETLIST) --out $(SCAN_BUILD)/untest/rim_untest.v
	$(call scan_run,$(SCAN_BUILD)/untest,$(SCAN_BUILD)/untest/rim_untest.v)
	test "$$(cat $(SCAN_BUILD)/untest/exit_code)" != 0
	grep -q "^FATAL.*SCAN FLUSH FAIL" $(SCAN_BUILD)/untest/sim.log
