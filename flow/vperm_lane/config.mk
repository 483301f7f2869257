export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = vperm_lane
include $(FLOW_DIR)/common.mk

# FLOORPLAN
# 1399 sites by 286 rows inside a 1.08 um margin
export DIE_AREA = 0 0 77.706 79.38
export CORE_AREA = 1.08 1.08 76.626 78.3
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vperm_lane/macros.tcl
export PDN_TCL = $(FLOW_DIR)/vperm_lane/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/vperm_lane/pins.tcl
export MAX_ROUTING_LAYER = M5
export SCAN_CHAINS = clk:0-15
export STAGING_SRAM = *staging*
export QUEUE_SRAM = *queue*

# PLACEMENT
export PLACE_DENSITY = 0.62

# CLOCK TREE
# Each placement's lane_index, held in turn for a setup repair at the end of the tree and of the
# global-route stage
export TIED_PORTS = lane_index
export TIED_PORT_VALUES = 0 1 2 3
export FUNC_HELD_PORTS = scan_en test_mode

# Lead of each SRAM's clock over the registers that launch its inputs, at SS (cts_repair.tcl). The
# lane's SRAM inputs come through the read engine's and the result logic's gates, which give most
# of the pin's hold, while every picosecond of lead comes off their setup. At 40 ps the staging
# SRAM took a net one level above the leaves and the lane 153 more cells than at 20 ps, which
# keeps it on a leaf; hold buffers rose from 125.9 to 128.9 um2.
export SRAM_CLOCK_LEAD = 20

# GLOBAL ROUTE
# The placements' repair there keeps 25 ps in hand, since detailed routing took 3.4 ps of the
# slack that global routing left (route_lane_9), and the lane's worst flat path has lane_index held.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vperm_lane/global_route.tcl
export SETUP_REPAIR_MARGIN = 25
# Hold padding is repaired again with setup allowed to fail (HOLD_REPAIR_TCL) and trimmed after
# routing, down to 8 ps of hold at FF (route_trim.tcl). At 6 ps sign-off read +5.2 ps, which left
# no room for the few ps that flat timing reads worse.
export HOLD_REPAIR_TCL = $(FLOW_DIR)/../tools/grt_hold.tcl
export TRIM_HOLD_FLOOR = 8
# The outputs are padded for 10 ps more hold than the other ends (grt_repair.tcl), for the tap
# spread between placements and what routing takes (route_lane_16).
export OUTPUT_HOLD_EXTRA = 10
# A register input still under 15 ps of hold at FF or SS, with setup to spare, gets a buffer of its
# own (grt_repair.tcl). Scan hops inside the wide lane had kept 4.4 ps at FF after routing
# (route_wide_lane_3).
export HOLD_PAD_FLOOR = 15
# Scan hops whose registers take their clock through different clock nets longer than 50 um, and
# whose own net the global route takes over 50 um, are padded to 35 ps of hold at FF
# (grt_repair.tcl). The crosstalk bound drops the couplings of such nets at FF: it took the hop from
# u_write.rf_wr_data[5] to u_read.data[59]/SI, a net of 29 um span routed in 90 um, from +10.4 ps
# to -4.1 ps (xtalk_bound_5), and global routing had estimated that hop 11 ps over the routed
# wires (route_lane_17).
export SCAN_HOP_HOLD_FLOOR = 35
export SCAN_HOP_CLOCK_NET_UM = 50
export SCAN_HOP_NET_UM = 50
# Nets spanning more than these many um keep twice the spacing (global_route.tcl), and their
# drivers take the next drive up (grt_repair.tcl). The crosstalk bound doubles the couplings of nets
# routed over 50 um, and a net's pins can span less than its wires.
export LONG_NET_SPACING_UM = 35
export LONG_NET_STRONG_UM = 35

# DETAILED ROUTE
# Paths still under the margin on the routed wires, in any placement, take faster flavours
# (route_trim.tcl)
export TRIM_SETUP_MARGIN = 25
