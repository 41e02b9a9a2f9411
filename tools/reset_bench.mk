# RELEASE 1.8: BENCH AND FAULTS OF THE RESET REPAIR
# The bench patch's copy of the release 1.5 bench, the copies of the two configurations without the
# RTL patch, on which the new runs must fail, and the elaboration at LANES = 6.
RESET_LP_MODELS := $(LP_GATE_MODEL) tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v \
  tb/models/fakeregfile_128x64.v
RESET_1RW_MODELS := tb/models/ICGx1_ASAP7_75t_R.v derivative/1rw/models/fakeram7_128x64.v

.PHONY: reset-bench-src reset-bench-fault reset-lanes reset-lanes-fault

# BENCH
# The release 1.5 bench, as single-src makes it, with the bench patch on top: the bench of a
# configuration with the repair that has no bench patch of its own in the run. The bench file has
# no rule of its own, so that a make that runs the bench with another RTL_FILES does not remake the
# release 1.5 copy from them.
reset-bench-src: $(RESET_SRC)/patched

$(RESET_SRC)/patched: $(SINGLE_SRC)/patched $(RESET_BENCH_PATCH)
	rm -rf $(RESET_SRC)
	mkdir -p $(RESET_SRC)/tb
	cp $(SINGLE_BENCH) $(RESET_SRC)/tb/
	patch -d $(RESET_SRC) -p1 --no-backup-if-mismatch --quiet < $(RESET_BENCH_PATCH)
	touch $@

# COPIES WITHOUT THE RTL PATCH
# Each configuration's source copy as tools/lp.mk and tools/1rw.mk make it, with the bench patch
# and without eco/reset/rtl.patch. $(1): folder, $(2): patches after the release 1.5 ones, $(3): the
# configuration's own files, $(4): release 1.5 files that leave the copy, $(5): bench patch of the
# configuration.
define reset_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(LP_BASE_RTL) tb/rim_tb.sv $(1)/
	for patch in $(SINGLE_PATCHES) $(2); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cp $(3) $(1)/rtl/
	$(if $(4),rm $(addprefix $(1)/rtl/,$(4)))
	$(if $(5),patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $(5))
	! grep -q "rst_next" $(1)/rtl/rim_axil.sv $(1)/rtl/rim_seq.sv
	! grep -q "g_lanes_unsupported" $(1)/rtl/rim_corr.sv
	grep -q "reset_cut" $(1)/tb/rim_tb.sv
endef

RESET_FAULT := $(RESET_BUILD)/fault
RESET_LP_FAULT := $(RESET_FAULT)/lp
RESET_1RW_FAULT := $(RESET_FAULT)/1rw
RESET_LP_FAULT_FILES = $(patsubst $(LP_SRC)/%,$(RESET_LP_FAULT)/%,$(LP_RTL_FILES))
RESET_1RW_FAULT_FILES = $(patsubst $(RW1_SRC)/%,$(RESET_1RW_FAULT)/%,$(RW1_RTL_FILES))

$(RESET_LP_FAULT)/copied: $(LP_SRC)/patched
	$(call reset_copy,$(RESET_LP_FAULT),$(RESET_BENCH_PATCH) $(LP_RTL_PATCH),$(LP_NEW_RTL),,)
	touch $@

$(RESET_1RW_FAULT)/copied: $(RW1_SRC)/patched
	$(call reset_copy,$(RESET_1RW_FAULT),$(RESET_BENCH_PATCH) $(RW1_RTL_PATCH),$(RW1_NEW_RTL),\
	  rim_sram_sp256x64.sv rim_sram_tp128x64.sv,$(RW1_BENCH_PATCH))
	touch $@

# FAULTS OF THE BENCH RUNS
# The two reset runs on each copy without the RTL patch. Each must fail on the lines that show its
# defect: the cut write's data in the next write's register, a response before the next write's W
# and the next write's data in the cut write's register; beats and an AR taken in the first cycle
# of their domain's reset.
# $(1): folder of the copy, $(2): RTL files, $(3): models
define reset_fault_runs
	$(MAKE) --no-print-directory $(1)/obj/rim_tb BENCH_BUILD=$(1) RTL_FILES="$(2)" BENCH_FILES=$(1)/tb/rim_tb.sv \
	  MODELS="$(3)"
	for run in $(RESET_RUNS); do \
	  $(1)/obj/rim_tb +test=$$run +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$run.log 2>&1; \
	  echo $$? > $(1)/$$run.exit; \
	done
	grep -c "ERROR" $(1)/reset_cut.log $(1)/reset_offer.log
	grep -q "^\[.*\] BENCH FAIL" $(1)/reset_cut.log
	grep -m 1 "ERROR reset cut, AW first, .*: the POWER_THRESHOLD write was answered before its W was taken" \
	  $(1)/reset_cut.log
	grep -m 1 "ERROR reset cut, AW first, .*: POWER_THRESHOLD after the next write: read 0x0010 gave 0x1111" \
	  $(1)/reset_cut.log
	grep -m 1 "ERROR reset cut, W first, .*: METRIC_THRESHOLD after its write was cut: read 0x000c gave 0x2222" \
	  $(1)/reset_cut.log
	grep -q "^\[.*\] BENCH FAIL" $(1)/reset_offer.log
	grep -m 1 "ERROR sample beat taken in cycle 1 of the core clock domain's reset" $(1)/reset_offer.log
	grep -m 1 "ERROR PRB beat taken in cycle 1 of the core clock domain's reset" $(1)/reset_offer.log
	grep -m 1 "ERROR AR taken in cycle 1 of the AXI4-Lite domain's reset" $(1)/reset_offer.log
endef

reset-bench-fault: $(RESET_LP_FAULT)/copied $(RESET_1RW_FAULT)/copied
	@echo "the low-power revision without the RTL patch"
	$(call reset_fault_runs,$(RESET_LP_FAULT),$(RESET_LP_FAULT_FILES),$(RESET_LP_MODELS))
	@echo "the single-port derivative without the RTL patch"
	test -s $(RW1_MACRO_MODEL)
	$(call reset_fault_runs,$(RESET_1RW_FAULT),$(RESET_1RW_FAULT_FILES),$(RESET_1RW_MODELS))

# LANES
# Copies of a configuration's RTL with LANES set in the package, elaborated by Verilator's lint with
# its default warnings and by Yosys with read_slang. read_slang leaves the assertions out, because it
# has no $isunknown, which the memory wrappers' assertions use. With LANES = 4 and 8 both must pass;
# with 6 both must stop on the correlation bank's $fatal message, or, with $(5) = pass, must pass.
# $(1): folder, $(2): RTL files, $(3): models, $(4): LANES, $(5): fail or pass
RESET_LANES_MESSAGE := rim_corr: LANES is 6; the correlation bank is built for 4 or 8 lanes only

define reset_lanes
	rm -rf $(1)/lanes$(4)
	mkdir -p $(1)/lanes$(4)/rtl
	cp $(2) $(1)/lanes$(4)/rtl/
	sed -i -E "s/^(  localparam int LANES = )[0-9]+;/\1$(4);/" $(1)/lanes$(4)/rtl/rim_pkg.sv
	grep -q "^  localparam int LANES = $(4);" $(1)/lanes$(4)/rtl/rim_pkg.sv
	verilator --lint-only --top-module rim $(addprefix $(1)/lanes$(4)/rtl/,$(notdir $(2))) $(3) \
	  > $(1)/lanes$(4)/verilator.log 2>&1; echo $$? > $(1)/lanes$(4)/verilator.exit
	yosys -p "read_slang --ignore-assertions --top rim $(addprefix $(1)/lanes$(4)/rtl/,$(notdir $(2))) $(3)" \
	  > $(1)/lanes$(4)/yosys.log 2>&1; echo $$? > $(1)/lanes$(4)/yosys.exit
	$(if $(filter fail,$(5)), \
	  test "$$(cat $(1)/lanes$(4)/verilator.exit)" != 0 && \
	    grep -m 1 "%Warning-USERFATAL: .*rim_corr.sv:.*: $(RESET_LANES_MESSAGE)" $(1)/lanes$(4)/verilator.log && \
	    test "$$(grep -c '^%\(Error\|Warning\)' $(1)/lanes$(4)/verilator.log)" = 2 && \
	  test "$$(cat $(1)/lanes$(4)/yosys.exit)" != 0 && \
	    grep -m 1 "rim_corr.sv:.*: error: \$$fatal encountered: $(RESET_LANES_MESSAGE)" $(1)/lanes$(4)/yosys.log && \
	    grep -q "^Build failed: 1 error" $(1)/lanes$(4)/yosys.log, \
	  test "$$(cat $(1)/lanes$(4)/verilator.exit)" = 0 && ! grep -q "^%\(Error\|Warning\)" $(1)/lanes$(4)/verilator.log && \
	  test "$$(cat $(1)/lanes$(4)/yosys.exit)" = 0 && grep -q "^Build succeeded: 0 errors" $(1)/lanes$(4)/yosys.log)
	@echo "LANES = $(4): verilator exit $$(cat $(1)/lanes$(4)/verilator.exit), yosys exit $$(cat $(1)/lanes$(4)/yosys.exit)"
endef

RESET_LANES := $(RESET_BUILD)/lanes

reset-lanes: $(LP_SRC)/patched $(RW1_SRC)/patched
	$(call reset_lanes,$(RESET_LANES)/lp,$(LP_RTL_FILES),$(RESET_LP_MODELS),6,fail)
	$(call reset_lanes,$(RESET_LANES)/lp,$(LP_RTL_FILES),$(RESET_LP_MODELS),4,pass)
	$(call reset_lanes,$(RESET_LANES)/lp,$(LP_RTL_FILES),$(RESET_LP_MODELS),8,pass)
	test -s $(RW1_MACRO_MODEL)
	$(call reset_lanes,$(RESET_LANES)/1rw,$(RW1_RTL_FILES),$(RESET_1RW_MODELS),6,fail)
	$(call reset_lanes,$(RESET_LANES)/1rw,$(RW1_RTL_FILES),$(RESET_1RW_MODELS),4,pass)
	$(call reset_lanes,$(RESET_LANES)/1rw,$(RW1_RTL_FILES),$(RESET_1RW_MODELS),8,pass)

# LANES = 6 on the copies without the RTL patch elaborates with no message in either tool.
reset-lanes-fault: $(RESET_LP_FAULT)/copied $(RESET_1RW_FAULT)/copied
	$(call reset_lanes,$(RESET_FAULT)/lp_lanes,$(RESET_LP_FAULT_FILES),$(RESET_LP_MODELS),6,pass)
	test -s $(RW1_MACRO_MODEL)
	$(call reset_lanes,$(RESET_FAULT)/1rw_lanes,$(RESET_1RW_FAULT_FILES),$(RESET_1RW_MODELS),6,pass)
