# RELEASE 1.7: HALF SATURATION RUNS
# Two runs added to the release 1.5 bench by the revision's bench patch. In each only the odd or
# only the even PRBs' ramp words saturate, so the report's saturated flag comes from one half of
# the ramp alone.
LPC_BUILD := $(LP_BUILD)/extra
LPC_SRC := $(LPC_BUILD)/src
LPC_BENCH := $(LPC_SRC)/tb/rim_tb.sv
LPC_PATCH := lp/bench.patch
LPC_RUNS := odd_saturation even_saturation

.PHONY: lp-cases lp-bench-extra-src lp-bench-extra lp-bench-extra-15 lp-bench-extra-fault lp-cases-fault

# CASES
# Written into tests/cases/ from the committed d3888 window and align slot and the model.
lp-cases:
	python3 lp/gen_cases.py
	python3 model/rim_model.py $(addprefix tests/cases/,$(addsuffix .txt,$(LPC_RUNS)))

# A copy of the model test's files in which the expected report of odd_saturation loses its
# saturated flag. The test that reproduces the committed case files must fail on that file.
LPC_CASES_FAULT := $(LPC_BUILD)/cases_fault

lp-cases-fault:
	rm -rf $(LPC_CASES_FAULT)
	mkdir -p $(LPC_CASES_FAULT)/tree/derivative/1rw
	cp -r model lp tests $(LPC_CASES_FAULT)/tree/
	cp derivative/1rw/gen_cases.py $(LPC_CASES_FAULT)/tree/derivative/1rw/
	sed -i -E 's/^(rpt [0-9a-f]{24})7/\13/' $(LPC_CASES_FAULT)/tree/tests/cases/odd_saturation.txt
	test "$$(diff tests/cases/odd_saturation.txt $(LPC_CASES_FAULT)/tree/tests/cases/odd_saturation.txt | grep -c '^[<>]')" = 2
	cd $(LPC_CASES_FAULT)/tree/model && \
	  python3 -c 'import test_model; test_model.test_case_files_are_reproduced_by_the_generator()' \
	  > $(abspath $(LPC_CASES_FAULT))/test.log 2>&1; echo $$? > $(abspath $(LPC_CASES_FAULT))/exit_code
	tail -1 $(LPC_CASES_FAULT)/test.log
	test "$$(cat $(LPC_CASES_FAULT)/exit_code)" != 0
	grep -q "^AssertionError: .*/tests/cases/odd_saturation.txt$$" $(LPC_CASES_FAULT)/test.log

# BENCH PATCH
# The release 1.5 bench, as lp-src copies it, with the revision's patch on top.
lp-bench-extra-src: $(LPC_SRC)/patched

$(LPC_SRC)/patched: $(LP_SRC)/patched $(LPC_PATCH)
	rm -rf $(LPC_SRC)
	mkdir -p $(LPC_SRC)/tb
	cp $(LP_BENCH) $(LPC_SRC)/tb/
	patch -d $(LPC_SRC) -p1 --no-backup-if-mismatch --quiet < $(LPC_PATCH)
	touch $@

# $(1): folder, $(2): RTL files, $(3): memory and gate models, $(4): more options
define lpc_build
	mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(4) --top-module rim_tb $(2) $(3) \
	  $(LPC_BENCH) -o rim_tb --Mdir $(1)/obj > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(1): folder of the build, $(2): run, $(3): pass or fail. A run passes as in make bench. The
# bench ends with 0 either way, so a failed run is known by its BENCH FAIL line.
define lpc_run
	start=$$(date +%s.%N); \
	  $(1)/obj/rim_tb +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(1)/$(2).log 2>&1; \
	  echo $$? > $(1)/$(2).exit; \
	  printf "%-28s %-16s %5.1f s\n" $(1) $(2) $$(awk "BEGIN { print $$(date +%s.%N) - $$start }")
	grep -E "ERROR|BENCH|^    [a-z_]+: expected" $(1)/$(2).log | head -6
	$(if $(filter pass,$(3)), \
	  test "$$(cat $(1)/$(2).exit)" = 0 && test "$$(grep -v '^- ' $(1)/$(2).log | tail -1)" = "BENCH PASS" \
	    && ! grep -q "BENCH FAIL" $(1)/$(2).log, \
	  grep -q "^\[.*\] BENCH FAIL" $(1)/$(2).log)
endef

# BENCH
# The two runs on the revision's RTL with the locked memory models, and on the release 1.5 RTL,
# where they must pass too.
lp-bench-extra: $(LPC_SRC)/patched
	rm -rf $(LPC_BUILD)/lp
	$(call lpc_build,$(LPC_BUILD)/lp,$(LP_RTL_FILES),$(LP_MODELS))
	$(call lpc_run,$(LPC_BUILD)/lp,odd_saturation,pass)
	$(call lpc_run,$(LPC_BUILD)/lp,even_saturation,pass)

lp-bench-extra-15: $(LPC_SRC)/patched $(SINGLE_SRC)/patched
	rm -rf $(LPC_BUILD)/on15
	$(call lpc_build,$(LPC_BUILD)/on15,$(SINGLE_RTL_FILES),$(MODELS))
	$(call lpc_run,$(LPC_BUILD)/on15,odd_saturation,pass)
	$(call lpc_run,$(LPC_BUILD)/on15,even_saturation,pass)

# FAULTS
# Two copies of the revision's RTL, one with the odd words' part of the ramp's saturation flag
# held at 0 through write_odd and one with the even words' part held at 0. Each must fail its
# own half's run on the report's saturated flag alone and pass the other half's run. The copies
# are built without the RTL's assertions, which the sign-off's mutant runs do not evaluate
# either: with them, write_odd at 0 stops every run at a_macro_enable_ahead, because release
# 1.5's odd enable, which that assertion compares, still takes write_odd.
LPC_FAULT := $(LPC_BUILD)/fault
LPC_WRITE_ODD := "s/^(    write_odd <= )beat_index != LAST_BEAT;/\11'b0;/"
LPC_EVEN_FULL := "s/^(  assign even_full = ).*;/\11'b0;/"

# $(1): fault, $(2): sed expression on rim_ramp.sv
define lpc_rtl_fault
	rm -rf $(LPC_FAULT)/$(1)
	mkdir -p $(LPC_FAULT)/$(1)/rtl
	cp $(LP_RTL_FILES) $(LPC_FAULT)/$(1)/rtl/
	sed -i -E $(2) $(LPC_FAULT)/$(1)/rtl/rim_ramp.sv
	diff $(LP_SRC)/rtl/rim_ramp.sv $(LPC_FAULT)/$(1)/rtl/rim_ramp.sv | grep '^[<>]'
	test "$$(diff $(LP_SRC)/rtl/rim_ramp.sv $(LPC_FAULT)/$(1)/rtl/rim_ramp.sv | grep -c '^[<>]')" = 2
	$(call lpc_build,$(LPC_FAULT)/$(1),$(addprefix $(LPC_FAULT)/$(1)/rtl/,$(notdir $(LP_RTL_FILES))),$(LP_MODELS),--no-assert)
endef

# $(1): folder of the fault, $(2): run that must fail on the flag
define lpc_flag_failure
	grep -q "^\[.*\] ERROR report 1: expected" $(1)/$(2).log
	grep -q "^    saturated: expected 1 (0x1), seen 0 (0x0)$$" $(1)/$(2).log
	test "$$(grep -c ' ERROR ' $(1)/$(2).log)" = 1
	test "$$(grep -c '^    [a-z_]*: expected' $(1)/$(2).log)" = 1
endef

lp-bench-extra-fault: $(LPC_SRC)/patched
	@echo "write_odd held at 0, so odd_full never rises"
	$(call lpc_rtl_fault,write_odd,$(LPC_WRITE_ODD))
	$(call lpc_run,$(LPC_FAULT)/write_odd,odd_saturation,fail)
	$(call lpc_flag_failure,$(LPC_FAULT)/write_odd,odd_saturation)
	$(call lpc_run,$(LPC_FAULT)/write_odd,even_saturation,pass)

	@echo "even_full held at 0"
	$(call lpc_rtl_fault,even_full,$(LPC_EVEN_FULL))
	$(call lpc_run,$(LPC_FAULT)/even_full,even_saturation,fail)
	$(call lpc_flag_failure,$(LPC_FAULT)/even_full,even_saturation)
	$(call lpc_run,$(LPC_FAULT)/even_full,odd_saturation,pass)
