# FLOORPLAN CHECK FAULTS
# The portrait's placed layout, checked against the 1.125 GHz targets and supply feed points, must
# fail on its outline, its clock pins, its bank pairs and its feed points. A copy of the same layout
# with four macros moved must fail the portrait's own targets: the even ramp macro 1 um off the
# corner, the north bank turned to face the ramp pair, the top bank of the column 6 um up into the
# keep-out's halo, and the fourth bank level with the bottom bank, in front of the south-edge pins.
PORTRAIT_CHECK_FAULT := $(PORTRAIT_BUILD)/checks/floorplan_fault
PORTRAIT_CHECK_RUN = python3 scripts/check_floorplan.py --plan $(PORTRAIT_BUILD)/floorplan/plan.json \
  --floorplan-def $(PORTRAIT_RESULTS)/2_floorplan.def --lef $(FLOOR_LEFS)

.PHONY: portrait-floorplan-fault portrait-floorplan-pin-fault
portrait-floorplan-fault: portrait-place
	rm -rf $(PORTRAIT_CHECK_FAULT)
	mkdir -p $(PORTRAIT_CHECK_FAULT)
	! $(PORTRAIT_CHECK_RUN) --def $(PORTRAIT_RESULTS)/3_place.def --signoff signoff/rim.toml \
	  > $(PORTRAIT_CHECK_FAULT)/targets_1x.log 2>&1
	grep "^FAIL  outline .*(3:2, longer east-west)" $(PORTRAIT_CHECK_FAULT)/targets_1x.log
	grep "^FAIL  pins .*clk at the middle of the south edge" $(PORTRAIT_CHECK_FAULT)/targets_1x.log
	grep "^FAIL  pins .*axil_clk, rst_n and scan pins within" $(PORTRAIT_CHECK_FAULT)/targets_1x.log
	grep "^FAIL  macros .*u_bins.u_bank\[0\] and u_bins.u_bank\[1\] face each other" $(PORTRAIT_CHECK_FAULT)/targets_1x.log
	grep "^FAIL  macros .*u_bins.u_bank\[2\] and u_bins.u_bank\[3\] face each other" $(PORTRAIT_CHECK_FAULT)/targets_1x.log
	grep "^FAIL  power .*VDD feed points" $(PORTRAIT_CHECK_FAULT)/targets_1x.log

	awk 'NR == FNR { if ($$2 == "u_bins.u_bank\\[1\\].u_sram.u_macro") bottom = $$8; next } \
	  $$2 == "u_ramp.u_even.u_macro" { $$7 += 1000 } \
	  $$2 == "u_bins.u_bank\\[0\\].u_sram.u_macro" { $$10 = "N" } \
	  $$2 == "u_bins.u_bank\\[3\\].u_sram.u_macro" { $$8 += 6000 } \
	  $$2 == "u_bins.u_bank\\[4\\].u_sram.u_macro" { $$8 = bottom } { print }' \
	  $(PORTRAIT_RESULTS)/3_place.def $(PORTRAIT_RESULTS)/3_place.def > $(PORTRAIT_CHECK_FAULT)/moved.def
	test "$$(diff $(PORTRAIT_RESULTS)/3_place.def $(PORTRAIT_CHECK_FAULT)/moved.def | grep -c '^>')" = 4
	! $(PORTRAIT_CHECK_RUN) --def $(PORTRAIT_CHECK_FAULT)/moved.def --signoff $(PORTRAIT_SIGNOFF) \
	  --targets $(PORTRAIT_TARGETS) > $(PORTRAIT_CHECK_FAULT)/moved.log 2>&1
	grep "^PASS  outline .*(2:3, longer north-south)" $(PORTRAIT_CHECK_FAULT)/moved.log
	grep "^FAIL  macros .*u_ramp.u_even and u_ramp.u_odd face each other" $(PORTRAIT_CHECK_FAULT)/moved.log
	grep "^FAIL  macros .*the ramp pair stands in the north-west corner" $(PORTRAIT_CHECK_FAULT)/moved.log
	grep "^FAIL  macros .*u_bins.u_bank\[0\] on the north edge, pins west" $(PORTRAIT_CHECK_FAULT)/moved.log
	grep "^FAIL  macros .*column .* below the keep-out" $(PORTRAIT_CHECK_FAULT)/moved.log
	grep "^FAIL  macros .*u_bins.u_bank\[4\] faces none of" $(PORTRAIT_CHECK_FAULT)/moved.log
	grep "^FAIL  pins .*south-edge pins end at .* west of u_bins.u_bank\[4\]" $(PORTRAIT_CHECK_FAULT)/moved.log

# The portrait's floorplan with the fourth bank facing the bottom bank of the column must stop,
# because the south-edge pins would then need a pitch below the floorplan's limit. Facing the top
# bank, it would stand 3.5 um from the pins of the north-edge bank and must stop as well.
PORTRAIT_PIN_FAULT := $(PORTRAIT_BUILD)/checks/floorplan_pin_fault

portrait-floorplan-pin-fault: portrait-synth $(PORTRAIT_FOOTPRINT)
	rm -rf $(PORTRAIT_PIN_FAULT)
	mkdir -p $(PORTRAIT_PIN_FAULT)
	! python3 flow/floorplan_portrait.py --footprint $(PORTRAIT_FOOTPRINT) --netlist $(PORTRAIT_BUILD)/synth/rim.v \
	  --lef $(FLOOR_LEFS) --fourth-bank bottom --out $(PORTRAIT_PIN_FAULT)/plan > $(PORTRAIT_PIN_FAULT)/floorplan.log 2>&1
	grep "south-edge pins between .* need a pitch of .* below 0.25 um" $(PORTRAIT_PIN_FAULT)/floorplan.log
	test ! -e $(PORTRAIT_PIN_FAULT)/plan/plan.json
	! python3 flow/floorplan_portrait.py --footprint $(PORTRAIT_FOOTPRINT) --netlist $(PORTRAIT_BUILD)/synth/rim.v \
	  --lef $(FLOOR_LEFS) --fourth-bank top --out $(PORTRAIT_PIN_FAULT)/top > $(PORTRAIT_PIN_FAULT)/top.log 2>&1
	grep "u_bins.u_bank\[0\] and u_bins.u_bank\[4\] stand .* apart, and pins face across" $(PORTRAIT_PIN_FAULT)/top.log
	test ! -e $(PORTRAIT_PIN_FAULT)/top/plan.json
