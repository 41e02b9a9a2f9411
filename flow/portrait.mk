include flow/config.mk

# MEMORY CLOCK TAPS
# The bin banks stand in a column along the east edge, and one bank_addr drives all five. A tap may
# not move any register of clk by more than 10 ps from its latency without the tap, nor take the
# stream port registers beyond 22 ps of the mean, and a memory with no such level stops the stage.
# The first tree set these. Its trials moved registers by 0.9 to 5.9 ps once the buffer stood at
# the tapped net. Before any tap, the tree itself put the port registers 19.4 ps from the mean, so
# the grade's 20 ps left no level for bank 4. The bin banks keep 45 ps of input setup, as in the
# grade, whose banks lost 36 ps from the tree to global routing.
export RIM_TAP_SETUP_FLOOR = 45
export RIM_TAP_PORT_GAP = 22
export RIM_TAP_REGISTER_SHIFT = 10

# The first tree's trials for bank 0, on the north edge, moved the registers by 12 to 130 ps, and by
# 37 ps on its own leaf: the buffer stood at the memory, 89 um from the leaf's nearest register, and
# the leaf carried that wire. The buffer now moves to the tapped net.
export RIM_TAP_BUFFER_AT_NET = 1

# UNLOADED BUFFERS
# Removed at the tree (the placement repair's) and again after global routing, after the last
# repair that can leave them.
export RIM_DROP_UNLOADED = 1
export POST_GLOBAL_ROUTE_TCL = flow/post_grt.tcl

# VT RECOVERY
# The first recovery moved hold buffers on long wires to RVT and broke the slew limit on five pins
# in sign-off's electrical check, so batches that add a slew violation are taken back.
export RIM_VT_SLEW_GUARD = 1
