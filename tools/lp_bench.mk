# RELEASE 1.7: MEMORY MODELS, GATE FAULTS, EDGE COUNTS AND RESET CHECK OF THE LOW-POWER REVISION
LPB_MODELS := lp/models/fakeram_256x64.v lp/models/fakeregfile_128x64.v
LPB_CONSERVATIVE_MODELS := $(LP_GATE_MODEL) tb/models/ICGx1_ASAP7_75t_R.v $(LPB_MODELS)
LPB_FAULTS := lp/faults
LPB_COUNT := lp/tb/rim_memory_clock_count.sv

.PHONY: lp-model-test lp-model-fault lp-bench-conservative lp-gate-faults lp-edges lp-edges-fault lp-xcheck \
  lp-xcheck-fault

# MEMORY MODELS
# Each unit bench runs in four states in poppy sim and in two states in Verilator, where the model
# inverts what would be unknown. The benches and the models read the clock period from +period_ns.
LPB_MODEL_BUILD := $(LP_BUILD)/model
LPB_MODEL_PERIOD := +period_ns=10

# $(1): folder, $(2): model, $(3): model file, $(4): plusargs
define lpb_model_four_state
	rm -rf $(1)
	mkdir -p $(1)
	poppy sim --threads $(THREADS) --top $(2)_tb $(3) lp/tb/$(2)_tb.sv $(4) > $(1)/sim.log 2>&1; \
	  echo $$? > $(1)/exit_code
	grep -E "^(ERROR|FATAL)|MODEL TEST" $(1)/sim.log | head -4
endef

define lpb_model_two_state
	rm -rf $(1)
	mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(2)_tb $(3) \
	  lp/tb/$(2)_tb.sv -o $(2)_tb --Mdir $(1)/obj > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	$(1)/obj/$(2)_tb $(4) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
	grep -E "%(Error|Fatal)|MODEL TEST" $(1)/sim.log | head -4
endef

# $(1): model. Both runs pass with the period given and stop on the model's error without it.
define lpb_model_test
	$(call lpb_model_four_state,$(LPB_MODEL_BUILD)/$(1)/four_state,$(1),lp/models/$(1).v,$(LPB_MODEL_PERIOD))
	test "$$(cat $(LPB_MODEL_BUILD)/$(1)/four_state/exit_code)" = 0
	grep -q "^MODEL TEST PASS" $(LPB_MODEL_BUILD)/$(1)/four_state/sim.log
	$(call lpb_model_two_state,$(LPB_MODEL_BUILD)/$(1)/two_state,$(1),lp/models/$(1).v,$(LPB_MODEL_PERIOD))
	test "$$(cat $(LPB_MODEL_BUILD)/$(1)/two_state/exit_code)" = 0
	grep -q "^MODEL TEST PASS" $(LPB_MODEL_BUILD)/$(1)/two_state/sim.log
	$(call lpb_model_four_state,$(LPB_MODEL_BUILD)/$(1)/no_period,$(1),lp/models/$(1).v,)
	test "$$(cat $(LPB_MODEL_BUILD)/$(1)/no_period/exit_code)" != 0
	grep -q "^FATAL: .*$(1) needs the bench's +period_ns" $(LPB_MODEL_BUILD)/$(1)/no_period/sim.log
	! grep -q "MODEL TEST PASS" $(LPB_MODEL_BUILD)/$(1)/no_period/sim.log
	$(LPB_MODEL_BUILD)/$(1)/two_state/obj/$(1)_tb > $(LPB_MODEL_BUILD)/$(1)/two_state/no_period.log 2>&1; \
	  test $$? != 0
	grep -q "%Fatal: .*$(1) needs the bench's +period_ns" $(LPB_MODEL_BUILD)/$(1)/two_state/no_period.log
	! grep -q "MODEL TEST PASS" $(LPB_MODEL_BUILD)/$(1)/two_state/no_period.log
endef

lp-model-test:
	$(call lpb_model_test,fakeram_256x64)
	$(call lpb_model_test,fakeregfile_128x64)

# Two copies of the models with one rule removed each: the single-port model's read word does not
# expire, and the register file takes an unknown wen_in for low and keeps its words. The unit
# benches must fail on the checks after them.
LPB_MODEL_FAULT := $(LPB_MODEL_BUILD)/fault
LPB_FAULT_RAM := $(LPB_MODEL_FAULT)/src/lp/models/fakeram_256x64.v
LPB_FAULT_REGFILE := $(LPB_MODEL_FAULT)/src/lp/models/fakeregfile_128x64.v

lp-model-fault:
	rm -rf $(LPB_MODEL_FAULT)
	mkdir -p $(LPB_MODEL_FAULT)/src
	cp --parents $(LPB_MODELS) $(LPB_MODEL_FAULT)/src/
	patch -d $(LPB_MODEL_FAULT)/src -p1 --no-backup-if-mismatch --quiet < $(LPB_FAULTS)/model_no_expiry.patch
	patch -d $(LPB_MODEL_FAULT)/src -p1 --no-backup-if-mismatch --quiet < $(LPB_FAULTS)/model_wen_unknown.patch
	! cmp -s lp/models/fakeram_256x64.v $(LPB_FAULT_RAM)
	! cmp -s lp/models/fakeregfile_128x64.v $(LPB_FAULT_REGFILE)

	@echo "the single-port model's read word never expires"
	$(call lpb_model_four_state,$(LPB_MODEL_FAULT)/no_expiry/four_state,fakeram_256x64,$(LPB_FAULT_RAM),$(LPB_MODEL_PERIOD))
	test "$$(cat $(LPB_MODEL_FAULT)/no_expiry/four_state/exit_code)" != 0
	grep -q "^ERROR: .* 1.6 periods after a read with no later edge: rd_out" $(LPB_MODEL_FAULT)/no_expiry/four_state/sim.log
	grep -q "^FATAL: .*MODEL TEST FAIL" $(LPB_MODEL_FAULT)/no_expiry/four_state/sim.log
	$(call lpb_model_two_state,$(LPB_MODEL_FAULT)/no_expiry/two_state,fakeram_256x64,$(LPB_FAULT_RAM),$(LPB_MODEL_PERIOD))
	test "$$(cat $(LPB_MODEL_FAULT)/no_expiry/two_state/exit_code)" != 0
	grep -q "%Error: .* 1.6 periods after a read with no later edge: rd_out" $(LPB_MODEL_FAULT)/no_expiry/two_state/sim.log

	@echo "the register file keeps its words after an edge of wclk with wen_in unknown"
	$(call lpb_model_four_state,$(LPB_MODEL_FAULT)/wen_unknown,fakeregfile_128x64,$(LPB_FAULT_REGFILE),$(LPB_MODEL_PERIOD))
	test "$$(cat $(LPB_MODEL_FAULT)/wen_unknown/exit_code)" != 0
	grep -q "^ERROR: .* after wen_in unknown: word" $(LPB_MODEL_FAULT)/wen_unknown/sim.log
	grep -q "^FATAL: .*MODEL TEST FAIL" $(LPB_MODEL_FAULT)/wen_unknown/sim.log

# BENCH WITH THE CONSERVATIVE MODELS
# The bench and the runs of lp-bench on the revision's RTL, with the models above in place of the
# locked ones.
lp-bench-conservative: $(LP_SRC)/patched
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(LP_BUILD)/conservative RTL_FILES="$(LP_RTL_FILES)" \
	  BENCH_FILES=$(LP_BENCH) MODELS="$(LPB_CONSERVATIVE_MODELS)" BENCH_MORE_RUNS="$(RESET_BENCH_RUNS)"

# GATE FAULTS
# Copies of the revision's RTL with one memory gate fault each, on the conservative models. With
# the assertions in, each workload run must stop on the wrapper assertion named. Built without
# them, a late or early enable must still fail on the reports, because the macros then miss their
# accesses. A gate held open changes no data (design review L3), so only the assertion and the
# edge counts show it. The bench turns the assertions on after reset, so they are left out at the
# build, not at the run.
LPB_GATE_FAULT := $(LP_BUILD)/gate_faults
LPB_SINGLE_PORT_EDGE := "Assertion failed in rim_tb\.dut\.u_\(bins\.u_bank\[[0-4]\]\.u_sram\|ramp\.u_even\|ramp\.u_odd\)\.a_edge_with_enable"

# $(1): fault, $(2): patch, $(3): bench files
define lpb_fault_build
	rm -rf $(LPB_GATE_FAULT)/$(1)
	mkdir -p $(LPB_GATE_FAULT)/$(1)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LPB_GATE_FAULT)/$(1)/
	patch -d $(LPB_GATE_FAULT)/$(1) -p1 --no-backup-if-mismatch --quiet < $(2)
	$(MAKE) --no-print-directory $(LPB_GATE_FAULT)/$(1)/obj/rim_tb BENCH_BUILD=$(LPB_GATE_FAULT)/$(1) \
	  RTL_FILES="$(patsubst $(LP_SRC)/%,$(LPB_GATE_FAULT)/$(1)/%,$(LP_RTL_FILES))" \
	  BENCH_FILES="$(3)" MODELS="$(LPB_CONSERVATIVE_MODELS)"
endef

# $(1): folder of the copy, $(2): bench files
define lpb_build_noassert
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --no-assert --top-module rim_tb \
	  $(patsubst $(LP_SRC)/%,$(1)/%,$(LP_RTL_FILES)) $(LPB_CONSERVATIVE_MODELS) $(2) -o rim_tb --Mdir $(1)/noassert \
	  > $(1)/build_noassert.log 2>&1 || { tail -30 $(1)/build_noassert.log; exit 1; }
endef

# $(1): fault, $(2): build. The run must end without BENCH PASS.
define lpb_fault_run
	$(LPB_GATE_FAULT)/$(1)/$(2)/rim_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  > $(LPB_GATE_FAULT)/$(1)/$(2).log 2>&1; echo $$? > $(LPB_GATE_FAULT)/$(1)/$(2).exit
	grep -E "ERROR|Error|BENCH" $(LPB_GATE_FAULT)/$(1)/$(2).log | head -4
	! { test "$$(cat $(LPB_GATE_FAULT)/$(1)/$(2).exit)" = 0 && \
	  test "$$(grep -v '^- ' $(LPB_GATE_FAULT)/$(1)/$(2).log | tail -1)" = "BENCH PASS"; }
endef

lp-gate-faults: $(LP_SRC)/patched
	@echo "the single-port gates take their enable a cycle late"
	$(call lpb_fault_build,late,$(LPB_FAULTS)/gate_late.patch,$(LPB_GATE_FAULT)/late/tb/rim_tb.sv)
	! cmp -s $(LP_SRC)/rtl/rim_sram_sp256x64.sv $(LPB_GATE_FAULT)/late/rtl/rim_sram_sp256x64.sv
	$(call lpb_fault_run,late,obj)
	grep -q $(LPB_SINGLE_PORT_EDGE) $(LPB_GATE_FAULT)/late/obj.log
	$(call lpb_build_noassert,$(LPB_GATE_FAULT)/late,$(LPB_GATE_FAULT)/late/tb/rim_tb.sv)
	$(call lpb_fault_run,late,noassert)
	grep -q "^\[.*\] BENCH FAIL" $(LPB_GATE_FAULT)/late/noassert.log
	grep -q "ERROR report 1: expected" $(LPB_GATE_FAULT)/late/noassert.log

	@echo "the single-port gates take their enable a cycle early"
	$(call lpb_fault_build,early,$(LPB_FAULTS)/gate_early.patch,$(LPB_GATE_FAULT)/early/tb/rim_tb.sv)
	! cmp -s $(LP_SRC)/rtl/rim_sram_sp256x64.sv $(LPB_GATE_FAULT)/early/rtl/rim_sram_sp256x64.sv
	$(call lpb_fault_run,early,obj)
	grep -q $(LPB_SINGLE_PORT_EDGE) $(LPB_GATE_FAULT)/early/obj.log
	$(call lpb_build_noassert,$(LPB_GATE_FAULT)/early,$(LPB_GATE_FAULT)/early/tb/rim_tb.sv)
	$(call lpb_fault_run,early,noassert)
	grep -q "^\[.*\] BENCH FAIL" $(LPB_GATE_FAULT)/early/noassert.log
	grep -q "ERROR report 1: expected" $(LPB_GATE_FAULT)/early/noassert.log

	@echo "the single-port gates held open"
	$(call lpb_fault_build,open,$(LPB_FAULTS)/gate_open.patch,$(LPB_GATE_FAULT)/open/tb/rim_tb.sv)
	! cmp -s $(LP_SRC)/rtl/rim_sram_sp256x64.sv $(LPB_GATE_FAULT)/open/rtl/rim_sram_sp256x64.sv
	$(call lpb_fault_run,open,obj)
	grep -q $(LPB_SINGLE_PORT_EDGE) $(LPB_GATE_FAULT)/open/obj.log

	@echo "the history's read gate held open"
	$(call lpb_fault_build,open_read,$(LPB_FAULTS)/gate_open_read.patch,$(LPB_GATE_FAULT)/open_read/tb/rim_tb.sv)
	! cmp -s $(LP_SRC)/rtl/rim_sram_tp128x64.sv $(LPB_GATE_FAULT)/open_read/rtl/rim_sram_tp128x64.sv
	$(call lpb_fault_run,open_read,obj)
	grep -q "Assertion failed in rim_tb\.dut\.u_rsum\.u_hist\.a_read_edge_with_enable" $(LPB_GATE_FAULT)/open_read/obj.log

	@echo "the odd ramp macro's next-cycle enable held high"
	$(call lpb_fault_build,odd_enable,$(LPB_FAULTS)/odd_enable_open.patch,$(LPB_GATE_FAULT)/odd_enable/tb/rim_tb.sv)
	! cmp -s $(LP_SRC)/rtl/rim_ramp.sv $(LPB_GATE_FAULT)/odd_enable/rtl/rim_ramp.sv
	$(call lpb_fault_run,odd_enable,obj)
	grep -q "Assertion failed in rim_tb\.dut\.u_ramp\.a_macro_enable_ahead" $(LPB_GATE_FAULT)/odd_enable/obj.log

# EDGE COUNTS
# The workload with a counter bound to each memory wrapper, beside the unchanged bench. Every
# memory clock pin must have as many rising edges as cycles with its enable high, and at least one.
LPB_EDGES := $(LP_BUILD)/edges
LPB_EDGES_FORMAT := "%-26s %-5s %9s %9s %9s %7s\n"
LPB_EDGES_PINS := 9

# $(1): log, $(2): table. A line that begins with the counter's words and does not parse fails.
define lpb_edges_table
	awk -v expected=$(LPB_EDGES_PINS) 'BEGIN { printf $(LPB_EDGES_FORMAT), "memory", "pin", "edges", "accesses", \
	    "cycles", "duty %" > "$(2)"; status = 0 } \
	  /^- memory clock / { \
	    if (NF != 12 || $$5 != "pin" || $$7 != "edges" || $$9 != "accesses" || $$11 != "cycles" || \
	        $$8 !~ /^[0-9]+$$/ || $$10 !~ /^[0-9]+$$/ || $$12 !~ /^[0-9]+$$/ || $$12 == 0) { \
	      print "ERROR unparsed line: " $$0; status = 1; next \
	    } \
	    memory = $$4; sub(/^rim_tb\.dut\./, "", memory); sub(/\.u_(write_|read_)?clock_count$$/, "", memory); \
	    printf $(LPB_EDGES_FORMAT), memory, $$6, $$8, $$10, $$12, sprintf("%.2f", 100 * $$10 / $$12) >> "$(2)"; \
	    pins++; \
	    if ($$8 != $$10) { print "ERROR " $$6 " of " memory ": " $$8 " edges against " $$10 " accesses"; status = 1 } \
	    if ($$10 == 0) { print "ERROR " $$6 " of " memory ": no access"; status = 1 } \
	  } \
	  END { \
	    if (pins != expected) { print "ERROR " pins + 0 " memory clock pins counted, " expected " expected"; status = 1 } \
	    exit status \
	  }' $(1)
endef

# $(1): folder, $(2): build
define lpb_edges_run
	$(1)/$(2)/rim_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(1)/workload.log 2>&1; \
	  echo $$? > $(1)/workload.exit
	grep -E "ERROR|BENCH|^- memory clock" $(1)/workload.log | head -12
endef

lp-edges: $(LP_SRC)/patched
	rm -rf $(LPB_EDGES)
	$(MAKE) --no-print-directory $(LPB_EDGES)/obj/rim_tb BENCH_BUILD=$(LPB_EDGES) RTL_FILES="$(LP_RTL_FILES)" \
	  BENCH_FILES="$(LP_BENCH) $(LPB_COUNT)" MODELS="$(LPB_CONSERVATIVE_MODELS)"
	$(call lpb_edges_run,$(LPB_EDGES),obj)
	test "$$(cat $(LPB_EDGES)/workload.exit)" = 0
	test "$$(grep -v '^- ' $(LPB_EDGES)/workload.log | tail -1)" = "BENCH PASS"
	$(call lpb_edges_table,$(LPB_EDGES)/workload.log,$(LP_BUILD)/edges.txt)
	cat $(LP_BUILD)/edges.txt

# The edge counts on the copy with the history's read gate held open, built without assertions:
# the run passes, and the counts must fail on rclk of the history alone.
LPB_EDGES_FAULT := $(LP_BUILD)/edges_fault

lp-edges-fault: $(LP_SRC)/patched
	rm -rf $(LPB_EDGES_FAULT)
	mkdir -p $(LPB_EDGES_FAULT)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LPB_EDGES_FAULT)/
	patch -d $(LPB_EDGES_FAULT) -p1 --no-backup-if-mismatch --quiet < $(LPB_FAULTS)/gate_open_read.patch
	$(call lpb_build_noassert,$(LPB_EDGES_FAULT),$(LPB_EDGES_FAULT)/tb/rim_tb.sv $(LPB_COUNT))
	$(call lpb_edges_run,$(LPB_EDGES_FAULT),noassert)
	test "$$(grep -v '^- ' $(LPB_EDGES_FAULT)/workload.log | tail -1)" = "BENCH PASS"
	! $(call lpb_edges_table,$(LPB_EDGES_FAULT)/workload.log,$(LPB_EDGES_FAULT)/edges.txt) > $(LPB_EDGES_FAULT)/check.log
	cat $(LPB_EDGES_FAULT)/check.log
	grep -q "^ERROR rclk of u_rsum.u_hist: [0-9]* edges against [0-9]* accesses" $(LPB_EDGES_FAULT)/check.log
	test "$$(grep -c '^ERROR' $(LPB_EDGES_FAULT)/check.log)" = 1

# FOUR-STATE RESET CHECK
# The 1.x check on the revision's RTL with the conservative models, whose unknown clock edges and
# enables corrupt the memories. Each wrapper asserts that its enables are known once reset has
# reached them, which the check's simulator evaluates. The check's clock runs at 0.888 ns.
LPB_XCHECK := $(LP_BUILD)/xcheck

define lpb_xcheck_run
	rm -rf $(1)
	mkdir -p $(1)
	poppy sim --threads $(THREADS) --top rim_xcheck_tb $(2) $(LPB_CONSERVATIVE_MODELS) tb/rim_xcheck_tb.sv \
	  +period_ns=0.888 > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
	grep -E "ERROR|FATAL|XCHECK|Scope|reset released|ID read" $(1)/sim.log | head -12
endef

lp-xcheck: $(LP_SRC)/patched
	$(call lpb_xcheck_run,$(LPB_XCHECK)/pass,$(LP_RTL_FILES))
	test "$$(cat $(LPB_XCHECK)/pass/exit_code)" = 0
	grep -q "^XCHECK PASS" $(LPB_XCHECK)/pass/sim.log

# A copy in which the wrappers' enable registers lose their reset and load only while the enable
# or its next value is high, as a register behind a clock gate would. They start unknown and hold
# it after the reset, so the check must fail on both wrappers' enable assertion.
lp-xcheck-fault: $(LP_SRC)/patched
	rm -rf $(LPB_XCHECK)/fault_src
	mkdir -p $(LPB_XCHECK)/fault_src
	cp -r $(LP_SRC)/rtl $(LPB_XCHECK)/fault_src/
	patch -d $(LPB_XCHECK)/fault_src -p1 --no-backup-if-mismatch --quiet < $(LPB_FAULTS)/enable_reset.patch
	$(call lpb_xcheck_run,$(LPB_XCHECK)/fault,$(patsubst $(LP_SRC)/%,$(LPB_XCHECK)/fault_src/%,$(LP_RTL_FILES)))
	test "$$(cat $(LPB_XCHECK)/fault/exit_code)" != 0
	grep -q "Scope: rim_xcheck_tb\.dut\.u_bins\.u_bank\[[0-4]\]\.u_sram\.a_enable_known" $(LPB_XCHECK)/fault/sim.log
	grep -q "Scope: rim_xcheck_tb\.dut\.u_ramp\.u_\(even\|odd\)\.a_enable_known" $(LPB_XCHECK)/fault/sim.log
	grep -q "Scope: rim_xcheck_tb\.dut\.u_rsum\.u_hist\.a_enable_known" $(LPB_XCHECK)/fault/sim.log
