include flow/config.mk

# FLOORPLAN
# The floorplan blocks the slivers that it finds, as the derivative with single-port memories does:
# here the 5.4 um of rows between bin bank 3's halo and the keep-out, where no spare group fits.
export POST_FLOORPLAN_TCL = flow/floorplan_1rw.tcl

# MEMORY CLOCK GATES
# Each memory clock gate and its enable register take the free sites nearest the memory's clock pin
# on the memory's side of the pin channel (its halo and hold-buffer room), fixed before global
# placement.
export PRE_GLOBAL_PLACE_TCL = flow/lp_memory_gates.tcl
export RIM_MEMORY_GATE_STRIP = 4

# PORT BUFFERS
# The repair after placement keeps each port's buffer (flow/port_buffers.tcl).
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/port_buffers.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/port_buffers_release.tcl

# SPARE CELLS
# As in the spare base: groups after global placement, ahead of the scan stitch, one per 250 um2 of
# free rows, outside the memories' halos and pin channels, RVT, and the flops held once the tree is
# built.
export POST_GLOBAL_PLACE_TCL = flow/spare_global_place.tcl
export POST_CTS_TCL = flow/spare_post_cts.tcl
export RIM_SPARE_ROW_AREA = 250
export RIM_SPARE_PIN_CHANNEL = 8
export RIM_SPARE_VT = R

# As in the derivative with single-port memories, the reach of the spare base's metal-only ECO
# stage (33.5 um) sets the grid, and groups are added where free rows lie beyond half of it or pin
# channels beyond all of it.
export RIM_SPARE_REACH = 33.5

# MEMORY CLOCK TAPS
# The tap stage taps each memory's gates in place of its clock pins, and counts the gates' enables
# among the memory's inputs for the 30 ps setup floor. The spare base's bounds apply: a tap may move
# no register of clk by more than 10 ps from its latency without the tap, and the memory's clock
# buffer stands at the tapped net.
export RIM_MEMORY_GATES = 1
export RIM_TAP_REGISTER_SHIFT = 10
export RIM_TAP_BUFFER_AT_NET = 1
