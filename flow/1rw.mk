include flow/config.mk

# CONSTRAINTS
# 1.x's, with the memory derate on the derivative's macro.
export SDC_FILE = constraints/rim_1rw_func.sdc

# MEMORIES
# Thirteen single-port 128 x 64 macros of the second compiler take the place of 1.x's memories.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export RIM_MACROS = fakeram7_128x64

# FLOORPLAN
# The floorplan blocks the slivers that it finds; the grid is planned for the memories' 26 mW.
export POST_FLOORPLAN_TCL = flow/floorplan_1rw.tcl
export PDN_TCL = flow/pdn_1rw.tcl

# SPARE CELLS
# As in the spare base: groups after global placement, ahead of the scan stitch, one per 250 um2 of
# free rows, outside the memories' halos and pin channels, RVT, and the flops held once the tree is
# built.
export POST_GLOBAL_PLACE_TCL = flow/spare_global_place.tcl
export POST_CTS_TCL = flow/spare_post_cts.tcl
export RIM_SPARE_ROW_AREA = 250
export RIM_SPARE_PIN_CHANNEL = 8
export RIM_SPARE_VT = R

# Reach of the metal-only ECO stage in the spare base (runs/eco2.rst): two grid pitches. Groups are
# added where free rows lie beyond half of it or pin channels beyond all of it, so the north band's
# channels, 47 um deep and closed at the north edge, get a group at their middle.
export RIM_SPARE_REACH = 33.5

# MEMORY CLOCK TAPS
# The spare base's bounds: a tap may move no register of clk by more than 10 ps from its latency
# without the tap, and the memory's clock buffer stands at the tapped net.
export RIM_TAP_REGISTER_SHIFT = 10
export RIM_TAP_BUFFER_AT_NET = 1
# Each memory clock buffer then stands where a VDD rail meets the grid's stripes
# (flow/post_cts.tcl), off the rails beside the ramp memories that a stripe feeds from one end.
export RIM_TAP_BUFFER_AT_VIA = 1

# VT RECOVERY
# As in the portrait derivative, a batch that adds a slew violation is taken back.
export RIM_VT_SLEW_GUARD = 1
