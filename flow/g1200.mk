# The 1.2 GHz grade: the 1.125 GHz flow with the grade's constraints. Its work tree, variant and
# floorplan script come from tools/grade.mk; every setting that differs from the 1.125 GHz flow
# stands below with its reason.
include flow/config.mk

export SDC_FILE = constraints/rim_1200_func.sdc

# MEMORY CLOCK TAPS
# The first run's taps kept the flow's 30 ps floor on the memories' own inputs at the tree, and the
# bin banks' addresses lost 36 ps from there to global routing (hold buffers and wires), ending at
# -2 ps. The grade keeps 45 ps at the tree. A tap high in the tree had also slowed the branch of the
# stream port registers to 42 ps from the mean; taps now keep them within 20 ps.
export RIM_TAP_SETUP_FLOOR = 45
export RIM_TAP_PORT_GAP = 20

# UNLOADED BUFFERS
# The grade's routed layout held 37 inverters and buffers that drive nothing, mostly on the
# AXI4-Lite output nets (1.2: one); the 34 that the repair after placement left are removed at the
# clock tree stage, and the 3 made later remain.
export RIM_DROP_UNLOADED = 1
