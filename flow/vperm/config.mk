export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = vperm
include $(FLOW_DIR)/common.mk

# PLATFORM
export BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build)
LANE_LEVEL ?= vperm_lane
LANE_VIEWS = $(BUILD_DIR)/$(LANE_LEVEL)/flow/results/asap7/$(LANE_LEVEL)/base
export ADDITIONAL_LEFS += $(LANE_VIEWS)/vperm_lane.lef
# The lane's budget views (see the Makefile), not its own, so that repair keeps to the top's side
# of each port budget.
export ADDITIONAL_LIBS += $(LANE_VIEWS)/vperm_lane_budget_slow.lib

# FLOORPLAN
# West to east: a strip, lanes 0 and 1, the top region between two channels, lanes 2 and 3 and a
# strip. The lanes' size comes from their own outline. The top region is wider than its cells need
# at 54%, to hold the repeaters of the buses that cross lanes 1 and 2 to lanes 0 and 3.
LANE_DIE := $(shell sed -n 's/^export DIE_AREA = //p' $(FLOW_DIR)/$(LANE_LEVEL)/config.mk)
EDGE_STRIP = 2.016
export LANE_CHANNEL = 9.96
TOP_REGION ?= 68.0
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

# The reset's input buffer stays a buffer in front of the four lanes (repair_procs.tcl). Without it
# hold repair put a 61 ps HB2xp67 at the input, in front of all four lanes, and their reset inputs
# missed the budget views by up to 18.8 ps of setup (route_unit_27).
export STRONG_PORT_BUFFERS = rst_n
export STRONG_PORT_BUFFER_CELL = BUFx6f_ASAP7_75t_SL
# The nets from the reset's port and after its input buffer take no padding, from the tree stage on
# (vperm/clock_tree.tcl, repair_procs.tcl), so that hold is padded on the branches to the lanes and
# to the top's own registers apart.
export RESET_TRUNK_FREE = 1

# Lead of each SRAM's clock over the registers that launch its inputs, at SS (cts_repair.tcl). A
# register next to an SRAM pin gives about 40 ps at FF against 50 ps of pin hold and 10 ps of
# uncertainty, so the SRAM's clock leads by about 20 ps at FF, which is 40 ps at SS.
export SRAM_CLOCK_LEAD = 40

# The window branch, balanced at FF, keeps its registers' mean at SS within this many ps of the
# lanes' (clock_balance.tcl).
export WINDOW_SLOW_CEILING = 20

# The top's repairs keep 25 ps of setup in hand. The routed wires took up to 18 ps from the reset's
# path to the lanes after the global-route repair had kept 15 ps, since the top repairs no slew
# and its long nets keep weak drivers (speed_909_2).
export SETUP_SLACK_MARGIN = 25

# The route trim and the final report's func figures hold the test ports at 0, as sign-off's func
# mode does.
export FUNC_HELD_PORTS = scan_en test_mode

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vperm/global_route.tcl
# With 15 ps of setup kept in hand, the stock hold repair gave up on the reset's paths into the
# issue queue and the lanes, whose hold padding would share the reset's trunk, and left 1.0 ps of
# hold at FF. Padded with setup allowed to fail instead, the trunk took the lanes' reset paths and
# register-file inputs to -12.4 ps of setup against the budget views (speed_909_2). A register
# input still under HOLD_PAD_FLOOR ps of hold at FF, with setup to spare, gets a buffer of its own
# in front of it (grt_repair.tcl).
export HOLD_PAD_FLOOR = 10
# Under the crosstalk bound the lanes' clock nets move the scan ports' reference register by up to
# 27 ps at FF, which left a scan input 0.2 ps short of hold at a spare flop (xtalk_bound_2). The
# scan inputs are padded for 15 ps more hold (grt_repair.tcl).
export SCAN_HOLD_EXTRA = 15
# The reset's paths to the top's own registers are padded for 15 ps more hold than the other ends
# (grt_repair.tcl). Under the crosstalk bound the reset's long nets took 10.4 ps of hold at FF from
# rst_n to u_issue.uop_ready (route_unit_28).
export INPUT_HOLD_EXTRA = 15
export INPUT_HOLD_PORTS = rst_n

# DETAILED ROUTE
# Paths under 20 ps of setup on the routed wires, against the lane's budget views too, take faster
# flavours (route_trim.tcl). Under the crosstalk bound a port path lost 18 ps to the lanes' clock
# nets, which carry its reference register's clock (xtalk_bound_2).
export TRIM_SETUP_MARGIN = 20
export TRIM_SETUP_HOLD_FLOOR = 10
# Ends under 5 ps of hold at FF take slower flavours while setup keeps 5 ps (route_trim.tcl).
export TRIM_HOLD_TARGET = 5
export TRIM_HOLD_SETUP_FLOOR = 5

# FINISHING
export ADDITIONAL_GDS += $(LANE_VIEWS)/6_final.gds

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/vperm/final_rc.tcl
