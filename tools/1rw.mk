# RELEASE 1.6: DERIVATIVE WITH SINGLE-PORT 128 X 64 MEMORIES
# The release 1.5 copy with the derivative's RTL patch and files on top, synthesized by the frozen
# design's script with the derivative's macro. The bench is release 1.5's, with the derivative's
# bench patch once it exists.
RW1_BUILD := build/1rw
RW1_SRC := $(RW1_BUILD)/src
RW1_DESIGN := derivative/1rw/design.json
RW1_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RW1_RTL_PATCH := derivative/1rw/rtl.patch
RW1_NEW_RTL := $(sort $(wildcard derivative/1rw/rtl/*.sv))
RW1_BENCH_PATCH := $(wildcard derivative/1rw/bench.patch)
RW1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RW1_DESIGN)"))["files"]))')
RW1_BENCH := $(RW1_SRC)/tb/rim_tb.sv
RW1_MACROS := fakeram7_128x64
RW1_MACRO_MODEL ?= derivative/1rw/models/fakeram7_128x64.v
RW1_MODELS = tb/models/ICGx1_ASAP7_75t_R.v $(RW1_MACRO_MODEL)
RW1_SDC := constraints/rim_1rw_func.sdc
RW1_FAULTS := derivative/1rw/faults

.PHONY: 1rw-src 1rw-bench 1rw-bench-fault 1rw-xcheck 1rw-xcheck-fault

define rw1_stamp
$(RW1_BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $(RW1_BUILD)/stamps
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# PATCHED COPY
# The frozen files come from the top design description, because the bench below runs in a make
# whose RTL_FILES are the copy's. The 1.x memory wrappers leave the copy, so that no file list can
# pick them up.
$(eval $(call rw1_stamp,src,$(RW1_BASE_RTL) tb/rim_tb.sv $(SINGLE_PATCHES) $(RESET_PATCHES) $(RW1_RTL_PATCH) $(RW1_NEW_RTL) \
  $(RW1_BENCH_PATCH) $(RW1_DESIGN)))

1rw-src: $(RW1_SRC)/patched

$(RW1_SRC)/patched: $(RW1_BUILD)/stamps/src.sha
	rm -rf $(RW1_SRC)
	mkdir -p $(RW1_SRC)
	cp --parents $(RW1_BASE_RTL) tb/rim_tb.sv $(RW1_SRC)/
	for patch in $(SINGLE_PATCHES) $(RESET_PATCHES) $(RW1_RTL_PATCH); do \
	  patch -d $(RW1_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cp $(RW1_NEW_RTL) $(RW1_SRC)/rtl/
	rm $(RW1_SRC)/rtl/rim_sram_sp256x64.sv $(RW1_SRC)/rtl/rim_sram_tp128x64.sv
	$(if $(RW1_BENCH_PATCH),patch -d $(RW1_SRC) -p1 --no-backup-if-mismatch --quiet < $(RW1_BENCH_PATCH))
	ls $(RW1_RTL_FILES) $(RW1_BENCH) > /dev/null
	touch $@

$(RW1_RTL_FILES) $(RW1_BENCH): $(RW1_SRC)/patched ;

# BENCH
# The release 1.5 bench with the reset repair's bench patch, with its twelve runs of release 1.5 and
# the two reset runs on the derivative's RTL and memory model; then the copy's bench, which has the derivative's bench patch on top, with the
# released, the derivative's and the reset runs, and its gap runs again with the package at 4 lanes
# (tools/1rw_bench.mk).
1rw-bench: $(RW1_SRC)/patched $(RESET_SRC)/patched
	test -s $(RW1_MACRO_MODEL)
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(RW1_BUILD)/bench RTL_FILES="$(RW1_RTL_FILES)" \
	  BENCH_FILES=$(RESET_BENCH) MODELS="$(RW1_MODELS)" BENCH_MORE_RUNS="$(RESET_BENCH_RUNS)"
	$(MAKE) --no-print-directory 1rw-bench-runs RW1B_RUN=$(RW1_BUILD)/runs RW1B_RTL_FILES="$(RW1_RTL_FILES)" \
	  RW1B_MODELS="$(RW1_MODELS)" RW1B_LANES=4 RW1B_RUN_BENCH=$(RW1_BENCH) \
	  RW1B_MORE_RUNS="$(RESET_BENCH_RUNS)"

# A copy in which the history reads the old record in the cycle that writes the new one, as 1.x's
# two-port macro did. The write wins and the read is lost, so the workload's reports must differ.
RW1_SAME_CYCLE := $(RW1_BUILD)/same_cycle

1rw-bench-fault: $(RW1_SRC)/patched
	test -s $(RW1_MACRO_MODEL)
	rm -rf $(RW1_SAME_CYCLE)
	mkdir -p $(RW1_SAME_CYCLE)
	cp -r $(RW1_SRC)/rtl $(RW1_SRC)/tb $(RW1_SAME_CYCLE)/
	patch -d $(RW1_SAME_CYCLE) -p1 --no-backup-if-mismatch --quiet < $(RW1_FAULTS)/same_cycle.patch
	$(MAKE) --no-print-directory $(RW1_SAME_CYCLE)/obj/rim_tb BENCH_BUILD=$(RW1_SAME_CYCLE) \
	  RTL_FILES="$(patsubst $(RW1_SRC)/%,$(RW1_SAME_CYCLE)/%,$(RW1_RTL_FILES))" \
	  BENCH_FILES=$(RW1_SAME_CYCLE)/tb/rim_tb.sv MODELS="$(RW1_MODELS)"
	$(RW1_SAME_CYCLE)/obj/rim_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(RW1_SAME_CYCLE)/workload.log 2>&1 || true
	grep -q "^\[.*\] BENCH FAIL" $(RW1_SAME_CYCLE)/workload.log
	grep "ERROR report 1: expected" $(RW1_SAME_CYCLE)/workload.log

# FOUR-STATE RESET CHECK
# The 1.x check on the derivative's RTL. Each unit also asserts that its memory enables are known
# once the reset has reached them, which the check's simulator evaluates.
RW1_RTL_XCHECK := $(RW1_BUILD)/xcheck

define rw1_xcheck_run
	rm -rf $(1)
	mkdir -p $(1)
	test -s $(RW1_MACRO_MODEL)
	poppy sim --threads $(THREADS) --top rim_xcheck_tb $(2) $(RW1_MODELS) tb/rim_xcheck_tb.sv \
	  > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
	grep -E "ERROR|FATAL|XCHECK|Scope|reset released|ID read" $(1)/sim.log | head -12
endef

1rw-xcheck: $(RW1_SRC)/patched
	$(call rw1_xcheck_run,$(RW1_RTL_XCHECK)/pass,$(RW1_RTL_FILES))
	test "$$(cat $(RW1_RTL_XCHECK)/pass/exit_code)" = 0
	grep -q "^XCHECK PASS" $(RW1_RTL_XCHECK)/pass/sim.log

# A copy in which the bin banks' enable registers lose their reset, and their clock gates open
# only for an access. They start unknown and hold it after the reset, so the check must fail on
# the bins' enable assertion.
1rw-xcheck-fault: $(RW1_SRC)/patched
	rm -rf $(RW1_RTL_XCHECK)/fault_src
	mkdir -p $(RW1_RTL_XCHECK)/fault_src
	cp -r $(RW1_SRC)/rtl $(RW1_RTL_XCHECK)/fault_src/
	patch -d $(RW1_RTL_XCHECK)/fault_src -p1 --no-backup-if-mismatch --quiet < $(RW1_FAULTS)/enable_reset.patch
	$(call rw1_xcheck_run,$(RW1_RTL_XCHECK)/fault,$(patsubst $(RW1_SRC)/%,$(RW1_RTL_XCHECK)/fault_src/%,$(RW1_RTL_FILES)))
	test "$$(cat $(RW1_RTL_XCHECK)/fault/exit_code)" != 0
	grep -q "u_bins.*a_bank_enable_known" $(RW1_RTL_XCHECK)/fault/sim.log
