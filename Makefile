SHELL := /bin/bash
THREADS ?= 4
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
BENCH_FILES := tb/rim_tb.sv

.PHONY: test bench bench-signoff cases model-test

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
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
	  build/bench/obj/rim_tb $$plusargs +period_ns=0.8889 > build/bench/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS$$' build/bench/$$name.log && ! grep -q 'BENCH FAIL' build/bench/$$name.log; then \
	    echo "$$plusargs: pass"; else echo "$$plusargs: FAIL (build/bench/$$name.log)"; fi; \
	done | tee build/bench/summary.txt
	@! grep -q FAIL build/bench/summary.txt

bench-signoff:
	signoff run signoff/rim.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

include tools/flow.mk
include tools/equivalence.mk
include tools/simulation.mk
include tools/views.mk
