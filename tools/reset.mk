# RELEASE 1.8: TRANSFERS ACROSS A RESET
# The patches that every configuration built from the release 1.5 copy applies after the release 1.5
# patches and before its own: the write readies rise only with both write valids, so the slave never
# holds half a write across a reset; each domain's readies fall in the cycle before its reset starts;
# the correlation bank stops elaboration for a LANES other than 4 and 8. The bench patch holds the
# tests of the three, and tools/reset_bench.mk shows each test failing on the copy without the RTL
# patch. The two runs that the bench patch adds are RESET_RUNS.
RESET_BENCH_PATCH := eco/reset/bench.patch
RESET_RTL_PATCH := eco/reset/rtl.patch
RESET_PATCHES := $(RESET_BENCH_PATCH) $(RESET_RTL_PATCH)
RESET_RUNS := reset_cut reset_offer
RESET_BENCH_RUNS := +test=reset_cut,+seed=1 +test=reset_offer,+seed=1
RESET_BUILD := build/reset
RESET_SRC := $(RESET_BUILD)/src
RESET_BENCH := $(RESET_SRC)/tb/rim_tb.sv
