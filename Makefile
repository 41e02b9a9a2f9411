# Hohoe-RIM build: bench, cases, synthesis and layout stages, checks.

SHELL := /bin/bash
THREADS ?= 4
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
BENCH_FILES := tb/rim_tb.sv
BENCH_RUNS := workload delays prb_ahead prb_behind rpt_stall axil prb_gaps long_prefix framing reset stop saturation

.PHONY: test bench bench-signoff cases model-test eqcheck

# LANDING CHECKS
test:
	scripts/run_ci.sh

# MODEL AND CASES
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# BENCH
# A quick run of every bench run on the RTL. The sign-off command's own bench
# check is bench-signoff.
build/bench/obj/rim_tb: $(RTL_FILES) $(MODELS) $(BENCH_FILES)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module rim_tb -Irtl \
	  $(RTL_FILES) $(MODELS) $(BENCH_FILES) -o rim_tb --Mdir build/bench/obj > build/bench.log 2>&1 \
	  || { tail -30 build/bench.log; exit 1; }

bench: build/bench/obj/rim_tb
	@failed=0; for run in $(BENCH_RUNS); do \
	  build/bench/obj/rim_tb +test=$$run +seed=1 +period_ns=0.8889 > build/bench/$$run.log 2>&1; \
	  result=$$(tail -1 build/bench/$$run.log); echo "$$run: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

bench-signoff:
	signoff run signoff/rim.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

include tools/flow.mk
include tools/eqcheck.mk
include tools/poppy.mk
include tools/views.mk
