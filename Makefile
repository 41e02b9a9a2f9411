SHELL := /bin/bash
THREADS ?= 4
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
BENCH_FILES := tb/rim_tb.sv

.PHONY: test bench bench-ones bench-ones-fault bench-cut-fault bench-signoff cases model-test

# LANDING CHECKS
test:
	scripts/run_ci.sh

# MODEL AND CASES
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# BENCH
# Quick runs of every bench run on the RTL: bench from zeros, bench-ones from all ones and from
# random starts (BENCH_SEEDS). The sign-off command's own bench check is bench-signoff.
BENCH_BUILD ?= build/bench
BENCH_SEEDS ?= 1 2 3
BENCH_MORE_RUNS ?=
BENCH_PERIOD_NS := 0.8889
VERILATOR_BENCH = verilator --binary --timing -j $(THREADS) -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --top-module rim_tb \
  -Irtl $(RTL_FILES) $(MODELS) $(BENCH_FILES) -o rim_tb

$(BENCH_BUILD)/obj/rim_tb: $(RTL_FILES) $(MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR_BENCH) --Mdir $(BENCH_BUILD)/obj > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

$(BENCH_BUILD)/ones/rim_tb: $(RTL_FILES) $(MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR_BENCH) --x-initial unique --Mdir $(BENCH_BUILD)/ones > $(BENCH_BUILD)/build_ones.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/build_ones.log; exit 1; }

# Every plusargs line of design.json, and each run of BENCH_MORE_RUNS (plusargs joined by commas),
# from every start in $(3), THREADS runs at a time. A run
# passes when the bench exits with 0 and its last line before the simulator's summary is
# BENCH PASS.
define bench_runs
	@{ python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
	  for run in $(BENCH_MORE_RUNS); do echo "$$run" | tr ',' ' '; done; } > $(2)/plusargs.txt
	@rm -f $(2)/summary.txt
	@while read -r plusargs; do \
	  for start in $(3); do \
	    while [ "$$(jobs -rp | wc -l)" -ge $(THREADS) ]; do wait -n; done; \
	    case $$start in \
	      ones) options="+verilator+rand+reset+1";; \
	      seed*) options="+verilator+rand+reset+2 +verilator+seed+$${start#seed}";; \
	      *) options="";; \
	    esac; \
	    name=$$(echo "$$plusargs $$start" | tr -d '+' | tr ' =' '_-'); \
	    { \
	      $(1) $$plusargs $$options +period_ns=$(BENCH_PERIOD_NS) > $(2)/$$name.log 2>&1; \
	      code=$$?; \
	      last=$$(grep -v '^- ' $(2)/$$name.log | tail -1); \
	      if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	        echo "$$plusargs$${options:+ $$options}: pass" >> $(2)/summary.txt; \
	      else \
	        echo "$$plusargs$${options:+ $$options}: FAIL ($(2)/$$name.log)" >> $(2)/summary.txt; \
	      fi; \
	    } & \
	  done; \
	done < $(2)/plusargs.txt; \
	wait
	@sort $(2)/summary.txt
	@! grep -q FAIL $(2)/summary.txt
endef

bench: $(BENCH_BUILD)/obj/rim_tb
	$(call bench_runs,$<,$(BENCH_BUILD),zeros)

bench-ones: $(BENCH_BUILD)/ones/rim_tb
	mkdir -p $(BENCH_BUILD)/ones_runs
	$(call bench_runs,$<,$(BENCH_BUILD)/ones_runs,ones $(addprefix seed,$(BENCH_SEEDS)))

# A copy of the RTL in which the AXI4-Lite read address ready loses its reset. From all ones the
# ready stays high through the first reset, so bench-ones must fail.
BENCH_FAULT := $(BENCH_BUILD)/fault

bench-ones-fault:
	rm -rf $(BENCH_FAULT)
	mkdir -p $(BENCH_FAULT)/rtl
	cp $(RTL_FILES) $(BENCH_FAULT)/rtl/
	sed -i "0,/s_axil_arready <= 1'b0;/{/s_axil_arready <= 1'b0;/d}" $(BENCH_FAULT)/rtl/rim_axil.sv
	! cmp -s rtl/rim_axil.sv $(BENCH_FAULT)/rtl/rim_axil.sv
	! $(MAKE) --no-print-directory bench-ones BENCH_BUILD=$(BENCH_FAULT) BENCH_SEEDS= \
	  RTL_FILES="$(addprefix $(BENCH_FAULT)/,$(RTL_FILES))"
	grep -q "ready or valid output high" $(BENCH_FAULT)/ones_runs/*.log

# A copy of the cases in which one window file is cut to 20,000 beats, as a file rewritten while a
# run reads it would be. The delays run must stop on the file's beat count.
BENCH_CUT := $(BENCH_BUILD)/cut

bench-cut-fault: $(BENCH_BUILD)/obj/rim_tb
	rm -rf $(BENCH_CUT)
	mkdir -p $(BENCH_CUT)/tests
	cp -r tests/cases $(BENCH_CUT)/tests/
	head -n 20000 tests/cases/win/d3888.hex > $(BENCH_CUT)/tests/cases/win/d3888.hex
	cd $(BENCH_CUT) && { $(abspath $<) +test=delays +period_ns=$(BENCH_PERIOD_NS) > delays.log 2>&1 || true; }
	grep -q "^\[.*\] BENCH FAIL" $(BENCH_CUT)/delays.log
	grep "win file d3888 gave 20000 beats, the scenario states 35072" $(BENCH_CUT)/delays.log

bench-signoff:
	signoff run signoff/rim.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

include tools/flow.mk
include tools/equivalence.mk
include tools/simulation.mk
include tools/views.mk
include tools/eco.mk
include tools/grade.mk
include tools/portrait.mk
include tools/portrait_checks.mk
include tools/single.mk
include tools/spare.mk

# RELEASE 1.5 BENCH PATCH ON THE RELEASE 1.2 RTL
# The 1.2 RTL has no CTRL.SINGLE, so every run that holds the SINGLE checks must fail on one of them.
SINGLE_FAULT := $(BENCH_BUILD)/single_on_12

.PHONY: single-bench-fault

single-bench-fault: $(ECO_SRC)/patched
	rm -rf $(SINGLE_FAULT)
	mkdir -p $(SINGLE_FAULT)/tb
	cp $(ECO_BENCH) $(SINGLE_FAULT)/tb/
	patch -d $(SINGLE_FAULT) -p1 --no-backup-if-mismatch --quiet < eco/single/bench.patch
	$(MAKE) --no-print-directory $(SINGLE_FAULT)/obj/rim_tb BENCH_BUILD=$(SINGLE_FAULT) RTL_FILES="$(ECO_RTL_FILES)" \
	  BENCH_FILES=$(SINGLE_FAULT)/tb/rim_tb.sv
	for run in "axil +seed=1" stop framing; do \
	  $(SINGLE_FAULT)/obj/rim_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(SINGLE_FAULT)/$${run%% *}.log 2>&1 || true; \
	done
	grep -q "^\[.*\] BENCH FAIL" $(SINGLE_FAULT)/axil.log
	grep -q "^\[.*\] BENCH FAIL" $(SINGLE_FAULT)/stop.log
	grep -q "^\[.*\] BENCH FAIL" $(SINGLE_FAULT)/framing.log
	grep "ERROR CTRL after SINGLE = 1 while running" $(SINGLE_FAULT)/axil.log
	grep "ERROR CTRL read 4 cycles after the load of a report with SINGLE = 1" $(SINGLE_FAULT)/stop.log
	grep "ERROR stream ready high after the block stopped at a report load with SINGLE = 1" $(SINGLE_FAULT)/framing.log
include tools/eco2.mk
include tools/reset.mk
include tools/1rw.mk
include tools/1rw_bench.mk
include tools/1rw_layout.mk
include tools/lp.mk
include tools/lp_bench.mk
include tools/lp_cases.mk
include tools/lp_layout.mk
include tools/reset_bench.mk
