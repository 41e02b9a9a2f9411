# DESIGN
export DESIGN_NAME = rim
export DESIGN_NICKNAME = rim
export PLATFORM = asap7

export RIM_BUILD = $(WORK_HOME)
export SDC_FILE = constraints/rim_func.sdc
export RIM_SDC = $(SDC_FILE)
export RIM_PLAN = $(RIM_BUILD)/floorplan/plan.tcl

# scan_en stays free in the flow's constraints, so that shift paths get hold repair too.
export RIM_SCAN_EN_FREE = 1

# LIBRARIES
# LVT first, SLVT where needed. RVT is loaded for the clock gate cell and the boundary driver; the
# flow's DONT_USE_CELLS bars it until the Vt recovery after routing.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDER_MAP_FILE =

# MEMORIES
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# One pattern: the merge takes it as a single regular expression.
export GDS_ALLOW_EMPTY = fake.*

# CELLS
# The floorplan's sizing and the repair after placement bar no cells of their own.
export PRE_FLOORPLAN_TCL = flow/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/dont_use.tcl

# FLOORPLAN
# Outline, keep-out, macro sites and pin sites come from flow/floorplan.py.
-include $(RIM_BUILD)/floorplan/plan.mk
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# SCAN
# The chains are stitched by location once global placement has placed the flops. The stage with
# free pins, whose hook would come earlier, is skipped because every pin is fixed.
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# CLOCK TREE
# Port budgets follow the tree, so the constraints are read again once it is built. The memories'
# clock pins leave the clock net before the tree and join the register tree after it.
export PRE_CTS_TCL = flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
# The repair's hold estimate lies up to 7.7 ps (after the tree) and 7.9 ps (after global routing)
# above the extracted hold of the same endpoint on the 1.0 layout, among endpoints within 20 ps
# (runs/hold_repair.rst), so the repair keeps 8 ps beyond the constraints' 8 ps uncertainty.
export HOLD_SLACK_MARGIN = 8
# The repairs after the tree keep the synthesized logic and pin order. With the cones that they
# rebuilt, the sign-off's proof against the RTL could not pair 1,368 registers (runs/hold_repair.rst).
export SKIP_PIN_SWAP = 1

# ROUTING
# The clock trunk goes to M5-M7 ahead of global routing; antennas are repaired after it.
export PRE_GLOBAL_ROUTE_TCL = tools/pre_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# FINISH
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
