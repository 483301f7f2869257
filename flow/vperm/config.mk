export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = vperm
include $(FLOW_DIR)/common.mk

# PLATFORM
export BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build)
LANE_VIEWS = $(BUILD_DIR)/vperm_lane/flow/results/asap7/vperm_lane/base
export ADDITIONAL_LEFS += $(LANE_VIEWS)/vperm_lane.lef
# The lane's budget views (see the Makefile), not its own, so that repair keeps to the top's side
# of each port budget.
export ADDITIONAL_LIBS += $(LANE_VIEWS)/vperm_lane_budget_slow.lib

# FLOORPLAN
# West to east: a strip, lanes 0 and 1, the top region between two channels, lanes 2 and 3 and a
# strip. The lanes' size comes from their own outline. The top region is wider than its cells need
# at 54%, to hold the repeaters of the buses that cross lanes 1 and 2 to lanes 0 and 3.
LANE_DIE := $(shell sed -n 's/^export DIE_AREA = //p' $(FLOW_DIR)/vperm_lane/config.mk)
EDGE_STRIP = 2.016
export LANE_CHANNEL = 9.96
TOP_REGION = 68.0
export DIE_AREA := $(shell awk -v lane="$(LANE_DIE)" 'BEGIN { split(lane, size); \
  printf "0 0 %.3f %.3f", 2 * $(EDGE_STRIP) + 4 * size[3] + 4 * $(LANE_CHANNEL) + $(TOP_REGION), size[4] + 2 * $(EDGE_STRIP) }')
export CORE_AREA := $(shell awk -v die="$(DIE_AREA)" 'BEGIN { split(die, size); \
  printf "0.216 0.27 %.3f %.3f", size[3] - 0.216, size[4] - 0.27 }')
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vperm/macros.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/vperm/strip_rows.tcl
export PDN_TCL = $(FLOW_DIR)/vperm/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/vperm/pins.tcl
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = clk:64-74 axi_clk:75

# PLACEMENT
# Every port that switches gets a buffer. The north ports' buffers sit in the rows that the
# floorplan adds in the strip over each lane, between the port and the lane pin below it.
export DONT_BUFFER_PORTS = 0
export PLACE_DENSITY = 0.62

# CLOCK TREE
# The top's hooks build the H-tree and pad its fifth branch and axi_clk around the stock
# builder. The fast corner reads the lane's fast budget view, and a third corner, slowhold, the
# slow cells with the lane's hold budgets at SS, so that hold is repaired at SS too.
export PRE_CTS_TCL = $(FLOW_DIR)/vperm/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/vperm/clock_balance.tcl
export REPAIR_ON_GLOBAL_ROUTE = 1
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter-out %/vperm_lane_budget_slow.lib,$(ADDITIONAL_LIBS)) \
  $(LANE_VIEWS)/vperm_lane_budget_fast.lib
export SLOWHOLD_LIB_FILES = $(WC_NLDM_LIB_FILES) $(filter-out %/vperm_lane_budget_slow.lib,$(ADDITIONAL_LIBS)) \
  $(LANE_VIEWS)/vperm_lane_budget_slowhold.lib

# Lead of each SRAM's clock over the registers that launch its inputs, at SS (cts_repair.tcl). A
# register next to an SRAM pin gives about 40 ps at FF against 50 ps of pin hold and 10 ps of
# uncertainty, so the SRAM's clock leads by about 20 ps at FF, which is 40 ps at SS.
export SRAM_CLOCK_LEAD = 40

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vperm/global_route.tcl

# DETAILED ROUTE
# Setup misses left on the routed wires, against the lane's budget views too, take faster flavours
# (route_trim.tcl)
export TRIM_SETUP_MARGIN = 0
export TRIM_SETUP_HOLD_FLOOR = 10

# FINISHING
export ADDITIONAL_GDS += $(LANE_VIEWS)/6_final.gds
# The final report's func figures hold the test ports at 0, as sign-off's func mode does.
export FUNC_HELD_PORTS = scan_en test_mode

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/vperm/final_rc.tcl
