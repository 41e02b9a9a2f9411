# RELEASE 1.3: THE 1.2 GHZ GRADE
# Release 1.2's function (the patched copy under build/eco/src) laid out anew from synthesis at
# 1.2 GHz in the 1.125 GHz footprint. The grade runs the flow of tools/flow.mk in a work tree of its
# own, with its own synthesis, floorplan plan, chain records and stamps, so nothing of it is written
# where the 1.125 GHz layouts are read. Its floorplan takes the die, core, keep-out, pin sites and
# M9 straps from the 1.125 GHz floorplan's plan and generates only the macro sites.
GRADE_BUILD := build/g1200
GRADE_VARIANT := g1200
GRADE_SDC := constraints/rim_1200_func.sdc
GRADE_CONFIG := flow/g1200.mk
GRADE_SIGNOFF := signoff/rim_1200.toml
GRADE_RESULTS := $(GRADE_BUILD)/results/asap7/rim/$(GRADE_VARIANT)
GRADE_FOOTPRINT := build/flow/floorplan/plan.json
GRADE_RTL_FILES := $(addprefix build/eco/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

GRADE_MAKE = $(MAKE) --no-print-directory -f Makefile THREADS=$(THREADS) FLOW_BUILD=$(GRADE_BUILD) \
  FLOW_VARIANT=$(GRADE_VARIANT) FLOW_SDC=$(GRADE_SDC) FLOW_CONFIG=$(GRADE_CONFIG) \
  FLOW_SIGNOFF=$(GRADE_SIGNOFF) FLOW_LIMITS=signoff/rim_1200.limits.toml \
  FLOORPLAN_SCRIPT=flow/floorplan_grade.py FLOORPLAN_ARGS="--footprint $(GRADE_FOOTPRINT)" \
  FLOORPLAN_INPUTS="$(GRADE_FOOTPRINT) flow/floorplan.py" RTL_FILES="$(GRADE_RTL_FILES)" \
  CHECKS_BUILD=$(GRADE_BUILD)/checks

.PHONY: grade-synth grade-floorplan grade-place grade-early grade-check-floorplan grade-timing grade-picture \
  grade-cts grade-grt grade-route grade-vt grade-final grade-check-layout grade-leakage \
  grade-xcheck grade-signoff grade-equivalence grade-equivalence-fault

# The footprint is the 1.125 GHz floorplan's plan, which its floorplan stage writes.
$(GRADE_FOOTPRINT): build/flow/results/asap7/rim/base/2_floorplan.def ;

grade-synth: eco-src
	$(GRADE_MAKE) synth

grade-floorplan: eco-src $(GRADE_FOOTPRINT)
	$(GRADE_MAKE) floorplan

grade-place grade-early grade-check-floorplan grade-timing grade-picture grade-cts grade-grt grade-route grade-vt \
  grade-final grade-check-layout: grade-%: eco-src $(GRADE_FOOTPRINT)
	$(GRADE_MAKE) $*

# FLOORPLAN FAULTS
# The grade's floorplan must stop on a footprint that lacks a port's pin, and on one with a PRB pin
# moved in front of the ramp memories.
GRADE_FLOORPLAN_FAULT := $(GRADE_BUILD)/checks/floorplan_fault
GRADE_FLOORPLAN_RUN = python3 flow/floorplan_grade.py --netlist $(GRADE_BUILD)/synth/rim.v --lef $(FLOOR_LEFS)

.PHONY: grade-floorplan-fault
grade-floorplan-fault: grade-synth $(GRADE_FOOTPRINT)
	rm -rf $(GRADE_FLOORPLAN_FAULT)
	mkdir -p $(GRADE_FLOORPLAN_FAULT)
	python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); \
	  plan["pins"] = [p for p in plan["pins"] if p["name"] != "irq"]; \
	  json.dump(plan, open(sys.argv[2], "w"))' $(GRADE_FOOTPRINT) $(GRADE_FLOORPLAN_FAULT)/no_pin.json
	! $(GRADE_FLOORPLAN_RUN) --footprint $(GRADE_FLOORPLAN_FAULT)/no_pin.json --out $(GRADE_FLOORPLAN_FAULT)/no_pin \
	  > $(GRADE_FLOORPLAN_FAULT)/no_pin.log 2>&1
	grep "ports differ from the footprint: without a site irq" $(GRADE_FLOORPLAN_FAULT)/no_pin.log
	python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); \
	  ramp = min(m["y"] for m in plan["macros"] if m["pattern"].startswith("u_ramp")); \
	  pin = [p for p in plan["pins"] if p["name"] == "s_prb_tdata[0]"][0]; pin["y"] = ramp + 10.0; \
	  json.dump(plan, open(sys.argv[2], "w"))' $(GRADE_FOOTPRINT) $(GRADE_FLOORPLAN_FAULT)/pin_moved.json
	! $(GRADE_FLOORPLAN_RUN) --footprint $(GRADE_FLOORPLAN_FAULT)/pin_moved.json --out $(GRADE_FLOORPLAN_FAULT)/pin_moved \
	  > $(GRADE_FLOORPLAN_FAULT)/pin_moved.log 2>&1
	grep "u_ramp.u_even stands in front of pin s_prb_tdata\[0\]" $(GRADE_FLOORPLAN_FAULT)/pin_moved.log

# LAYOUT PICTURE
# The grade's final layout drawn as the 1.125 GHz one is, into runs/rim_1200_layout.png.
.PHONY: grade-picture-floorplan
grade-picture-floorplan: eco-src $(GRADE_FOOTPRINT)
	$(GRADE_MAKE) picture-floorplan PICTURE_BUILD=$(GRADE_BUILD)/picture PICTURE_OUT=runs/rim_1200_layout.png

# EQUIVALENCE OF THE PLACED NETLIST
# The project's proof of the placed, stitched and repaired netlist against the patched RTL, with
# the grade's synthesis stages as hints, and the same proof failing on a netlist with one gate's
# inputs swapped.
grade-equivalence grade-equivalence-fault: grade-%: eco-src $(GRADE_FOOTPRINT)
	$(GRADE_MAKE) $*

# LEAKAGE AT THE TYPICAL CORNER
# Before the Vt recovery (the router's database) and after it (the final database).
GRADE_POWER := $(GRADE_BUILD)/power

grade-leakage: grade-final
	mkdir -p $(GRADE_POWER)
	for stage in 5_3_fillcell 6_final; do \
	  RIM_ODB=$(GRADE_RESULTS)/$$stage.odb RIM_SDC=$(GRADE_SDC) RIM_OUT=$(GRADE_POWER)/leakage_tt_$$stage.rpt \
	    $(LAYPNR) -exit flow/leakage.tcl > $(GRADE_POWER)/leakage_tt_$$stage.log || exit 1; \
	  echo "$$stage"; \
	  grep -E "^(Group|Sequential|Combinational|Clock|Macro|Total)" $(GRADE_POWER)/leakage_tt_$$stage.rpt || exit 1; \
	done

# FOUR-STATE RESET CHECK
# The check of the 1.125 GHz netlists on the grade's routed netlist, with the kit's cell models.
GRADE_XCHECK := $(GRADE_BUILD)/checks/xcheck

grade-xcheck: grade-final
	rm -rf $(GRADE_XCHECK)
	mkdir -p $(GRADE_XCHECK)
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(GRADE_RESULTS)/6_final.v > $(GRADE_XCHECK)/rim_cells.v
	poppy sim -nospecify --threads $(THREADS) --top rim_xcheck_tb build/eco/src/rtl/rim_pkg.sv $(GRADE_XCHECK)/rim_cells.v \
	  $(KIT_MODELS) $(MACRO_MODELS) tb/rim_xcheck_tb.sv > $(GRADE_XCHECK)/sim.log 2>&1; echo $$? > $(GRADE_XCHECK)/exit_code
	grep -E "ERROR|FATAL|XCHECK|reset released|ID read" $(GRADE_XCHECK)/sim.log | head -12
	test "$$(cat $(GRADE_XCHECK)/exit_code)" = 0
	grep -q "^XCHECK PASS" $(GRADE_XCHECK)/sim.log

# SIGN-OFF
# The grade from synthesis on, the project's own checks of its layout (floorplan and scan, clock
# report, Vt mix, scan flush, four-state reset check), then the sign-off command with the grade's
# configuration.
grade-signoff: grade-final
	$(GRADE_MAKE) check-layout
	$(GRADE_MAKE) clock-report RIM_STAGE=6_final RIM_EXTRACT=1
	set -o pipefail; python3 scripts/vt_mix.py $(GRADE_RESULTS)/6_final.def --check | tee $(GRADE_BUILD)/vt_mix.txt
	$(GRADE_MAKE) scan-flush SCAN_NETLIST=$(GRADE_RESULTS)/6_final.v
	$(MAKE) --no-print-directory grade-xcheck
	signoff run $(GRADE_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/rim_1200

# RELEASED LAYOUTS
# The final DEFs of release 1.1, of the release 1.2 ECO, of the release 1.3 grade, of the release
# 1.4 derivative and of the release 1.5 spare base and its metal-only ECO, as their release runs
# wrote them (signoff/releases.sha256). make signoff compares them once every layout is built, so a
# later build that wrote where they are read would show here. The 1.6 derivative and the 1.7
# revision are laid out anew from release 1.8's reset repair, so their released DEFs are built only
# at their release commits (b9f88a9 and 4fa2400).
# The fault target changes one line of a copy of every DEF in the list and must see the comparison
# fail on each.
RELEASES_SUMS := signoff/releases.sha256
RELEASES_FAULT := build/checks/releases_fault
RELEASES_FAULT_DEFS := $(shell awk '{ print $$2 }' $(RELEASES_SUMS))

.PHONY: releases-check releases-check-fault
releases-check:
	sha256sum --strict -c $(RELEASES_SUMS)

releases-check-fault:
	test $(words $(RELEASES_FAULT_DEFS)) -gt 0 && test $(words $(RELEASES_FAULT_DEFS)) = $$(wc -l < $(RELEASES_SUMS))
	rm -rf $(RELEASES_FAULT)
	mkdir -p $(RELEASES_FAULT)
	cp $(RELEASES_SUMS) $(RELEASES_FAULT)/sums
	for def in $(RELEASES_FAULT_DEFS); do \
	  test -s $$def || { echo "missing $$def"; exit 1; }; \
	  copy=$(RELEASES_FAULT)/$$(echo $$def | tr / _); \
	  sed '0,/^DESIGN /s/^DESIGN .*/DESIGN rim_changed ;/' $$def > $$copy; \
	  ! cmp -s $$def $$copy || exit 1; \
	  sed -i "s#  $$def\$$#  $$copy#" $(RELEASES_FAULT)/sums; \
	done
	! sha256sum --strict -c $(RELEASES_FAULT)/sums > $(RELEASES_FAULT)/check.log 2>&1
	for def in $(RELEASES_FAULT_DEFS); do \
	  grep -q "$(RELEASES_FAULT)/$$(echo $$def | tr / _): FAILED" $(RELEASES_FAULT)/check.log || exit 1; \
	done
	cat $(RELEASES_FAULT)/check.log
