include flow/config.mk

# SPARE CELLS
# Groups are inserted after global placement, ahead of the scan stitch, which then takes their
# flops into the chains. Their flops get dont_touch once the tree is built, since the tree builder
# cannot connect a dont_touch sink.
export POST_GLOBAL_PLACE_TCL = flow/spare_global_place.tcl
export POST_CTS_TCL = flow/spare_post_cts.tcl

# One group per 250 um2 of free rows, on a square grid of the matching pitch (15.8 um).
export RIM_SPARE_ROW_AREA = 250

# Memories keep the floorplan's pin channel in front of their pin edge (two halos and two rooms
# for hold buffers, 8 um) free of spares, as well as their 2 um halo on every side.
export RIM_SPARE_PIN_CHANNEL = 8

# Spares are RVT. A change in metal cannot alter their Vt later, and an unused spare only leaks,
# so they take the flavor with the least leakage, which also counts toward the 30% RVT floor.
# The gates that an ECO takes sit on control paths with hundreds of ps of setup slack, and a
# slower cell only adds hold margin at the fast corner. The flops' clock pins load the tree as
# any flavor's would.
export RIM_SPARE_VT = R
