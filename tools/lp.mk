# RELEASE 1.7: LOW-POWER REVISION WITH GATED MEMORY CLOCKS
# The release 1.5 copy with the revision's RTL patch and files on top. The bench is release 1.5's,
# unchanged; the bench runs, fault copies and checks of the revision's own are in tools/lp_bench.mk,
# its layout in tools/lp_layout.mk.
LP_BUILD := build/lp
LP_SRC := $(LP_BUILD)/src
LP_DESIGN := lp/design.json
LP_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LP_RTL_PATCH := lp/rtl.patch
LP_NEW_RTL := $(sort $(wildcard lp/rtl/*.sv))
LP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_BENCH := $(LP_SRC)/tb/rim_tb.sv
LP_GATE_MODEL := lp/models/ICGx4_ASAP7_75t_R.v
LP_MODELS := $(LP_GATE_MODEL) $(MODELS)

.PHONY: lp-src lp-bench

define lp_stamp
$(LP_BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $(LP_BUILD)/stamps
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# PATCHED COPY
# The frozen files come from the top design description, because the bench below runs in a make
# whose RTL_FILES are the copy's. The revision's wrappers replace release 1.5's.
$(eval $(call lp_stamp,src,$(LP_BASE_RTL) tb/rim_tb.sv $(SINGLE_PATCHES) $(RESET_PATCHES) $(LP_RTL_PATCH) $(LP_NEW_RTL) $(LP_DESIGN)))

lp-src: $(LP_SRC)/patched

$(LP_SRC)/patched: $(LP_BUILD)/stamps/src.sha
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp --parents $(LP_BASE_RTL) tb/rim_tb.sv $(LP_SRC)/
	for patch in $(SINGLE_PATCHES) $(RESET_PATCHES) $(LP_RTL_PATCH); do \
	  patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cp $(LP_NEW_RTL) $(LP_SRC)/rtl/
	ls $(LP_RTL_FILES) $(LP_BENCH) > /dev/null
	touch $@

$(LP_RTL_FILES) $(LP_BENCH): $(LP_SRC)/patched ;

# BENCH
# The release 1.5 bench with the reset repair's bench patch, with its twelve runs of release 1.5 and
# the two reset runs on the revision's RTL and the locked memory models.
lp-bench: $(LP_SRC)/patched
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(LP_BUILD)/bench RTL_FILES="$(LP_RTL_FILES)" \
	  BENCH_FILES=$(LP_BENCH) MODELS="$(LP_MODELS)" BENCH_MORE_RUNS="$(RESET_BENCH_RUNS)"
