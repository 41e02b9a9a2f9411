# RELEASE 1.5: CTRL.SINGLE
# The release 1.2 copy with the SINGLE bench patch and RTL patch applied on top, synthesized by the
# frozen design's script. The metal-only ECO proves its patch against this netlist.
SINGLE_BUILD := build/single
SINGLE_SRC := $(SINGLE_BUILD)/src
SINGLE_PATCHES := eco/bench.patch eco/rtl.patch eco/single/bench.patch eco/single/rtl.patch
SINGLE_RTL_FILES := $(addprefix $(SINGLE_SRC)/,$(RTL_FILES))
SINGLE_BENCH := $(SINGLE_SRC)/tb/rim_tb.sv

.PHONY: single-src single-synth single-bench

define single_stamp
$(SINGLE_BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $(SINGLE_BUILD)/stamps
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# PATCHED COPY
# $(1): folder, $(2): patches in the order applied.
define apply_patches
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(RTL_FILES) tb/rim_tb.sv $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
endef

$(eval $(call single_stamp,src,$(RTL_FILES) tb/rim_tb.sv $(SINGLE_PATCHES)))

single-src: $(SINGLE_SRC)/patched

$(SINGLE_SRC)/patched: $(SINGLE_BUILD)/stamps/src.sha
	$(call apply_patches,$(SINGLE_SRC),$(SINGLE_PATCHES))
	touch $@

# SYNTHESIS
$(eval $(call single_stamp,synth,$(SINGLE_SRC)/patched constraints/rim_func.sdc tools/synth.tcl))

single-synth: $(SINGLE_BUILD)/synth/rim.v

$(SINGLE_BUILD)/synth/rim.v: $(SINGLE_BUILD)/stamps/synth.sha
	mkdir -p $(SINGLE_BUILD)/synth
	gatesyn tools/synth.tcl rim $(SINGLE_BUILD)/synth $(THREADS) constraints/rim_func.sdc $(SINGLE_RTL_FILES) \
	  > $(SINGLE_BUILD)/synth/synth.log 2>&1 || { tail -20 $(SINGLE_BUILD)/synth/synth.log; exit 1; }
	test -s $@
	grep -E "^(cells|registers|area) " $(SINGLE_BUILD)/synth/results.txt

# BENCH
single-bench: $(SINGLE_SRC)/patched
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(SINGLE_BUILD)/bench RTL_FILES="$(SINGLE_RTL_FILES)" \
	  BENCH_FILES=$(SINGLE_BENCH)
