export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# PLATFORM
LANE_LEVEL = vperm_wide_lane

# FLOORPLAN
# The top region keeps the unit's area at the wider lane pitch of 109.3 um.
TOP_REGION = 92.0

include $(FLOW_DIR)/vperm/config.mk
export DESIGN_NICKNAME = vperm_wide

# CLOCK TREE
export RESET_TRUNK_FREE = 1
export WINDOW_FROM_ARM = 1

# GLOBAL ROUTE
export RESET_SPACING = 1

# DETAILED ROUTE
# The flow read the unit's output ports 47 ps clearer at SS than the flat timing does (route_trim.tcl)
export TRIM_PORT_SETUP_MARGIN = 60
