# PLATFORM
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2

# PLACEMENT
# Repairs from here on leave out the router's crosstalk cures, which sign-off does not time
# (Tools, Place and route).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/../tools/place_settings.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SPARE_CLOCK = clk
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Repair from here on covers the slow and the fast corner. Placement and each timing view read
# one corner, so the later stages' rules ask for both with CORNERS.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
# x1 drivers of nets spanning more than this many um take x2 (grt_repair.tcl). A net that the
# crosstalk bound counts as long, over 50 um routed, can span less.
export LONG_NET_DRIVER_UM = 30

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_trim.tcl
