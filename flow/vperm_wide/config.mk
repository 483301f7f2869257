export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# PLATFORM
LANE_LEVEL = vperm_wide_lane

# FLOORPLAN
# The top region keeps the unit's area at the wider lane pitch of 109.3 um.
TOP_REGION = 92.0

include $(FLOW_DIR)/vperm/config.mk
export DESIGN_NICKNAME = vperm_wide

# CLOCK TREE
export WINDOW_FROM_ARM = 1
# The estimates from global routes take the clock nets' wire capacitance down to what extraction
# gave on route_wide_3, 0.83 of the estimate and 0.72 on the H-tree's arms (clock_rc.tcl), for the
# balance at the tree stage and the repairs of the tree and global-route stages.
export CLOCK_CAP_SCALE = 0.83
export CLOCK_ARM_CAP_SCALE = 0.72
export CLOCK_ARM_UM = 150

# GLOBAL ROUTE
export RESET_SPACING = 1
# Scan hops clocked through different clock nets longer than 50 um are padded to 20 ps of hold at
# FF and at SS (grt_repair.tcl), since the window branch and the top's own branch part by up to
# 70 ps at SS (route_wide_3).
export SCAN_HOP_HOLD_FLOOR = 20
export SCAN_HOP_CLOCK_NET_UM = 50
export SCAN_HOP_HOLD_SCENES = fast slow
# The inputs that reach the top's own registers are padded for 15 ps more hold than the other ends
# (grt_repair.tcl), for the 23 ps at SS between the flow's mean clock arrival and the flat timing's.
# At 25 ps on every input the hold buffers took 8.1% of the top's cell area (route_wide_3). The
# register-file inputs reach the lanes alone, whose budget views the top's repair keeps.
export INPUT_HOLD_EXTRA = 15
export INPUT_HOLD_PORTS = uop_* s_axi_*
# The cells on the scan and reset paths between the ports and the lanes take at least a drive of 4
# (grt_repair.tcl).
export PORT_PATH_DRIVE = 4
export PORT_PATH_INPUTS = scan_in* rst_n
export PORT_PATH_OUTPUTS = scan_out*

# DETAILED ROUTE
# The flow read the unit's output ports 47 ps clearer at SS than the flat timing does (route_trim.tcl),
# and at 60 ps of margin an output kept 8.1 ps in flat timing (route_wide_3)
export TRIM_PORT_SETUP_MARGIN = 75
