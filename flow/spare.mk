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

# MEMORY CLOCK TAPS
# With the 1.125 GHz rule alone, bins banks 2 to 4 took their clock from the net that also clocks
# the gates of u_peak's sum registers, whose 53 registers then arrived 25 ps after the mean, and the
# skew of clk at SS rose to 35.1 ps (1.2: 21.5 ps). As in the portrait derivative, a tap may move no
# register of clk by more than 10 ps from its latency without the tap, and the memory's clock buffer
# stands at the tapped net.
export RIM_TAP_REGISTER_SHIFT = 10
export RIM_TAP_BUFFER_AT_NET = 1
