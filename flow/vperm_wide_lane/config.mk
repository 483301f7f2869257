export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/vperm_lane/config.mk
export DESIGN_NICKNAME = vperm_wide_lane

# FLOORPLAN
# 1799 sites by 222 rows inside a 1.08 um margin. The inner edge holds 58 um of M4, too little for
# every pin of the narrow lane's west edge, so the groups that the top's south half serves move to
# the south edge beside the inner corner.
export DIE_AREA = 0 0 99.306 62.1
export CORE_AREA = 1.08 1.08 98.226 61.02
export LANE_SOUTH_PINS = rst_n test_mode scan_en lane_index* scan_in* scan_out* seq_* stat_*

# GLOBAL ROUTE
# The reset's input buffer drives the long net from the south-edge pin (grt_repair.tcl)
export STRONG_PORT_BUFFERS = rst_n
export STRONG_PORT_BUFFER_CELL = BUFx6f_ASAP7_75t_SL
