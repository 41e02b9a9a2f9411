# RELEASE 1.6: MEMORY MODEL AND BENCH OF THE SINGLE-PORT DERIVATIVE
RW1B_BUILD := build/1rw_bench
RW1B_MODEL := derivative/1rw/models/fakeram7_128x64.v
RW1B_MODEL_BENCH := derivative/1rw/tb/fakeram7_128x64_tb.sv

.PHONY: 1rw-model-test 1rw-model-fault 1rw-cases 1rw-bench-runs 1rw-bench-15 1rw-bench-15-fault

# MEMORY MODEL
# $(1): folder, $(2): model. The unit bench needs four states, so it runs in poppy sim, not in the
# Verilator build of the top-level bench.
define rw1b_model_run
	mkdir -p $(1)
	poppy sim --threads $(THREADS) --top fakeram7_128x64_tb $(2) $(RW1B_MODEL_BENCH) > $(1)/sim.log 2>&1; \
	  echo $$? > $(1)/exit_code
	grep -E "^(ERROR|FATAL)|MODEL TEST" $(1)/sim.log | head -8
endef

1rw-model-test:
	rm -rf $(RW1B_BUILD)/model/pass
	$(call rw1b_model_run,$(RW1B_BUILD)/model/pass,$(RW1B_MODEL))
	test "$$(cat $(RW1B_BUILD)/model/pass/exit_code)" = 0
	grep -q "^MODEL TEST PASS" $(RW1B_BUILD)/model/pass/sim.log

# A copy of the model with the omission of design review D5: an unknown ce_in counts as low, so
# the memory keeps its words. The unit bench must fail on the words read after it.
RW1B_MODEL_FAULT := $(RW1B_BUILD)/model/fault

1rw-model-fault:
	rm -rf $(RW1B_MODEL_FAULT)
	mkdir -p $(RW1B_MODEL_FAULT)/src
	cp --parents $(RW1B_MODEL) $(RW1B_MODEL_FAULT)/src/
	patch -d $(RW1B_MODEL_FAULT)/src -p1 --no-backup-if-mismatch --quiet < derivative/1rw/faults/model_ce_unknown.patch
	! cmp -s $(RW1B_MODEL) $(RW1B_MODEL_FAULT)/src/$(RW1B_MODEL)
	$(call rw1b_model_run,$(RW1B_MODEL_FAULT),$(RW1B_MODEL_FAULT)/src/$(RW1B_MODEL))
	test "$$(cat $(RW1B_MODEL_FAULT)/exit_code)" != 0
	grep -q "^ERROR: .* after ce_in unknown with we_in low: word" $(RW1B_MODEL_FAULT)/sim.log
	grep -q "^FATAL: .*MODEL TEST FAIL" $(RW1B_MODEL_FAULT)/sim.log

# CASES OF THE NEW RUNS
# Written into tests/cases/ from the committed windows and slots and the model.
1rw-cases:
	python3 derivative/1rw/gen_cases.py
	python3 model/rim_model.py $(addprefix tests/cases/,$(addsuffix .txt,$(RW1B_NEW_RUNS)))

# BENCH PATCH
# The release 1.5 bench, as single-src makes it, with the derivative's patch on top.
RW1B_SRC := $(RW1B_BUILD)/src
RW1B_BENCH := $(RW1B_SRC)/tb/rim_tb.sv
RW1B_PATCH := derivative/1rw/bench.patch
RW1B_NEW_RUNS := beat_gaps bank_ends readback mid_run long_window
RW1B_GAP_RUNS := beat_gaps long_window
RW1B_OLD_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("eco/single/design.json"))["bench"]["plusargs"]))' | tr ' ' ',')

$(RW1B_SRC)/patched: $(SINGLE_SRC)/patched $(RW1B_PATCH)
	rm -rf $(RW1B_SRC)
	mkdir -p $(RW1B_SRC)/tb
	cp $(SINGLE_BENCH) $(RW1B_SRC)/tb/
	patch -d $(RW1B_SRC) -p1 --no-backup-if-mismatch --quiet < $(RW1B_PATCH)
	touch $@

# Every old and new run, and the runs of RW1B_MORE_RUNS (plusargs joined by commas), at the package's LANES, and the gap runs
# again at each value of RW1B_LANES from a copy of the RTL with the package changed. Runs go THREADS
# at a time, and each one's time is kept in the summary. RW1B_RUN_BENCH is the bench patch's copy,
# or a copy with more patches under it.
RW1B_RUN ?= $(RW1B_BUILD)/run
RW1B_RUN_BENCH ?= $(RW1B_BENCH)
RW1B_MORE_RUNS ?=
RW1B_RTL_FILES ?= $(SINGLE_RTL_FILES)
RW1B_MODELS ?= $(MODELS)
RW1B_LANES ?= 4
RW1B_PACKAGE = $(filter %/rim_pkg.sv rim_pkg.sv,$(RW1B_RTL_FILES))

1rw-bench-runs: $(RW1B_SRC)/patched $(RW1B_RUN_BENCH)
	test -n "$(RW1B_PACKAGE)"
	rm -rf $(RW1B_RUN)
	for build in package $(addprefix lanes,$(RW1B_LANES)); do \
	  files="$(RW1B_RTL_FILES)"; \
	  mkdir -p $(RW1B_RUN)/$$build || exit 1; \
	  if [ $$build != package ]; then \
	    mkdir -p $(RW1B_RUN)/$$build/rtl && cp $$files $(RW1B_RUN)/$$build/rtl/ || exit 1; \
	    sed -i -E "s/^(  localparam int LANES = )[0-9]+;/\1$${build#lanes};/" $(RW1B_RUN)/$$build/rtl/rim_pkg.sv; \
	    grep -q "^  localparam int LANES = $${build#lanes};" $(RW1B_RUN)/$$build/rtl/rim_pkg.sv || exit 1; \
	    files=$$(for file in $$files; do echo $(RW1B_RUN)/$$build/rtl/$$(basename $$file); done); \
	  fi; \
	  verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module rim_tb $$files \
	    $(RW1B_MODELS) $(RW1B_RUN_BENCH) -o rim_tb --Mdir $(RW1B_RUN)/$$build/obj > $(RW1B_RUN)/$$build/build.log 2>&1 \
	    || { tail -30 $(RW1B_RUN)/$$build/build.log; exit 1; }; \
	done
	{ for run in $(RW1B_OLD_RUNS) $(addprefix +test=,$(RW1B_NEW_RUNS)) $(RW1B_MORE_RUNS); do echo "package $$run"; done; \
	  for lanes in $(RW1B_LANES); do for run in $(RW1B_GAP_RUNS); do echo "lanes$$lanes +test=$$run"; done; done; \
	} > $(RW1B_RUN)/runs.txt
	rm -f $(RW1B_RUN)/summary.txt
	while read -r build plusargs; do \
	  while [ "$$(jobs -rp | wc -l)" -ge $(THREADS) ]; do wait -n; done; \
	  plusargs=$$(echo $$plusargs | tr ',' ' '); \
	  name=$$build$$(echo "_$$plusargs" | tr -d '+' | tr ' =' '_-'); \
	  { \
	    start=$$(date +%s.%N); \
	    $(RW1B_RUN)/$$build/obj/rim_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(RW1B_RUN)/$$name.log 2>&1; \
	    code=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v '^- ' $(RW1B_RUN)/$$name.log | tail -1); \
	    if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(RW1B_RUN)/$$name.log; then \
	      printf "%-9s %-24s pass %6.1f s\n" $$build "$$plusargs" $$seconds >> $(RW1B_RUN)/summary.txt; \
	    else \
	      printf "%-9s %-24s FAIL %6.1f s (%s)\n" $$build "$$plusargs" $$seconds $(RW1B_RUN)/$$name.log >> $(RW1B_RUN)/summary.txt; \
	    fi; \
	  } & \
	done < $(RW1B_RUN)/runs.txt; \
	wait
	sort $(RW1B_RUN)/summary.txt
	test "$$(wc -l < $(RW1B_RUN)/summary.txt)" = "$$(wc -l < $(RW1B_RUN)/runs.txt)"
	! grep -q FAIL $(RW1B_RUN)/summary.txt

# The patched bench on the release 1.5 RTL with the 1.x memory models, where every old and new
# run must pass. The 1.x correlation bank takes LANES of 4 or 8 only.
1rw-bench-15: $(SINGLE_SRC)/patched
	$(MAKE) --no-print-directory 1rw-bench-runs RW1B_RUN=$(RW1B_BUILD)/on15 RW1B_RTL_FILES="$(SINGLE_RTL_FILES)" \
	  RW1B_MODELS="$(MODELS)" RW1B_LANES=4

# FAULTS ON THE RELEASE 1.5 COPY
# Four copies of the 1.5 RTL with one fault each, and a copy of the cases with two expected words
# changed. Each must make its runs fail on the message named.
RW1B_FAULT := $(RW1B_BUILD)/fault
RW1B_COMMA := ,
RW1B_LAST_BIN_READ := "s/^(    bin_rd_index <= )mem_index;/\1mem_index == 11'd1095 ? 11'd1094 : mem_index;/"
RW1B_LAST_BIN_WRITE := "s/^(      bank_ce\[b\] = bank_read\[b\] \|\| \(stage_write && record_bank == 3'\(b\))\);/\1 \&\& !(record_bank == 3'd0 \&\& record_row == 8'd219));/"
RW1B_LAST_PRB_WRITE := "s/^(  assign even_ce = even_read \| )stage_write;/\1(stage_write \&\& write_index != 8'd136);/"
RW1B_GAP_ACCUMULATE := "/u_cg_acc/$(RW1B_COMMA)/gclk/s/\(tree_valid\)/(1'b1)/"
RW1B_FLIP_LAST_DIGIT := { sub(/.$$/, substr($$0, length($$0), 1) == "0" ? "1" : "0") }

# $(1): folder, $(2): RTL files
define rw1b_fault_build
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module rim_tb $(2) $(MODELS) \
	  $(RW1B_BENCH) -o rim_tb --Mdir $(1)/obj > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(1): fault, $(2): RTL file, $(3): sed expression
define rw1b_rtl_fault
	rm -rf $(RW1B_FAULT)/$(1)
	mkdir -p $(RW1B_FAULT)/$(1)/rtl
	cp $(SINGLE_RTL_FILES) $(RW1B_FAULT)/$(1)/rtl/
	sed -i -E $(3) $(RW1B_FAULT)/$(1)/rtl/$(2)
	! cmp -s $(SINGLE_SRC)/rtl/$(2) $(RW1B_FAULT)/$(1)/rtl/$(2)
	$(call rw1b_fault_build,$(RW1B_FAULT)/$(1),$(addprefix $(RW1B_FAULT)/$(1)/rtl/,$(notdir $(SINGLE_RTL_FILES))))
endef

# $(1): folder of the fault and its bench, $(2): run, $(3): pass or fail, $(4): folder to run in. The
# bench ends with 0 either way, so a failed run is known by its BENCH FAIL line.
define rw1b_fault_run
	cd $(or $(4),.) && $(abspath $(1))/obj/rim_tb +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(abspath $(1))/$(2).log 2>&1; \
	  echo $$? > $(abspath $(1))/$(2).exit
	grep -E "ERROR|BENCH" $(1)/$(2).log | head -4
	$(if $(filter pass,$(3)),test "$$(cat $(1)/$(2).exit)" = 0 && grep -q "^BENCH PASS" $(1)/$(2).log, \
	  grep -q "^\[.*\] BENCH FAIL" $(1)/$(2).log)
endef

1rw-bench-15-fault: $(RW1B_SRC)/patched
	@echo "AXI4-Lite reads of bin 1095 return bin 1094"
	$(call rw1b_rtl_fault,last_bin_read,rim_ctrl.sv,$(RW1B_LAST_BIN_READ))
	$(call rw1b_fault_run,$(RW1B_FAULT)/last_bin_read,readback,fail)
	grep -q "^    bin 1095, ascending: expected" $(RW1B_FAULT)/last_bin_read/readback.log
	grep -q "ERROR bin readback strided against .*: 1 words differ" $(RW1B_FAULT)/last_bin_read/readback.log

	@echo "bin 1095, the last word of bank 0, is never written"
	$(call rw1b_rtl_fault,last_bin_write,rim_bins.sv,$(RW1B_LAST_BIN_WRITE))
	$(call rw1b_fault_run,$(RW1B_FAULT)/last_bin_write,bank_ends,fail)
	grep -q "ERROR report 4: expected" $(RW1B_FAULT)/last_bin_write/bank_ends.log
	! grep -q "ERROR report [123]: expected" $(RW1B_FAULT)/last_bin_write/bank_ends.log

	@echo "PRB 272, the last word of the even ramp macro, is never written"
	$(call rw1b_rtl_fault,last_prb_write,rim_ramp.sv,$(RW1B_LAST_PRB_WRITE))
	$(call rw1b_fault_run,$(RW1B_FAULT)/last_prb_write,bank_ends,fail)
	grep -q "ERROR report 3: expected" $(RW1B_FAULT)/last_prb_write/bank_ends.log
	! grep -q "ERROR report [12]: expected" $(RW1B_FAULT)/last_prb_write/bank_ends.log

	@echo "the antenna accumulate adds the lane sums in every cycle, also in a gap inside a sample"
	$(call rw1b_rtl_fault,gap_accumulate,rim_corr.sv,$(RW1B_GAP_ACCUMULATE))
	$(call rw1b_fault_run,$(RW1B_FAULT)/gap_accumulate,workload,pass)
	$(call rw1b_fault_run,$(RW1B_FAULT)/gap_accumulate,beat_gaps,fail)
	grep -q "ERROR report 1: expected" $(RW1B_FAULT)/gap_accumulate/beat_gaps.log

	@echo "the cases with report 2 of mid_run and bin 0 of long_window changed, on the unchanged RTL"
	rm -rf $(RW1B_FAULT)/cases
	mkdir -p $(RW1B_FAULT)/cases/tests
	cp -r tests/cases $(RW1B_FAULT)/cases/tests/
	awk '/^rpt / && ++reports == 2 $(RW1B_FLIP_LAST_DIGIT) { print }' tests/cases/mid_run.txt \
	  > $(RW1B_FAULT)/cases/tests/cases/mid_run.txt
	awk 'NR == 1 $(RW1B_FLIP_LAST_DIGIT) { print }' tests/cases/long_window.bins.hex \
	  > $(RW1B_FAULT)/cases/tests/cases/long_window.bins.hex
	! cmp -s tests/cases/mid_run.txt $(RW1B_FAULT)/cases/tests/cases/mid_run.txt
	! cmp -s tests/cases/long_window.bins.hex $(RW1B_FAULT)/cases/tests/cases/long_window.bins.hex
	$(call rw1b_fault_build,$(RW1B_FAULT)/cases,$(SINGLE_RTL_FILES))
	$(call rw1b_fault_run,$(RW1B_FAULT)/cases,mid_run,fail,$(RW1B_FAULT)/cases)
	grep -q "ERROR report 2: expected" $(RW1B_FAULT)/cases/mid_run.log
	$(call rw1b_fault_run,$(RW1B_FAULT)/cases,long_window,fail,$(RW1B_FAULT)/cases)
	grep -q "^    bin 0: expected" $(RW1B_FAULT)/cases/long_window.log
