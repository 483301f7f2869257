# PRODUCTS
# The unit is laid out in two outlines from the same netlists: vperm, at a lane pitch of 88 um, and
# vperm_wide, at 109.3 um. PRODUCT picks the one that the lane, unit and later targets work on; each
# product's flat timing, crosstalk bound and hand-off go to a folder of its own.
PRODUCT ?= vperm
LANE_LEVEL_vperm = vperm_lane
LANE_LEVEL_vperm_wide = vperm_wide_lane
LANE_LEVEL = $(LANE_LEVEL_$(PRODUCT))
UNIT_LEVEL = $(PRODUCT)
PRODUCT_DIR_vperm = $(BUILD)
PRODUCT_DIR_vperm_wide = $(BUILD)/vperm_wide
PRODUCT_DIR = $(PRODUCT_DIR_$(PRODUCT))
ifeq ($(LANE_LEVEL),)
$(error PRODUCT is vperm or vperm_wide, not $(PRODUCT))
endif

# Settings files and script folders of each level. A wide-pitch level takes its narrow twin's and
# overrides the outline and pins.
CONFIGS_vperm_lane = flow/common.mk flow/vperm_lane/config.mk
CONFIGS_vperm_wide_lane = $(CONFIGS_vperm_lane) flow/vperm_wide_lane/config.mk
CONFIGS_vperm = flow/common.mk flow/vperm/config.mk
CONFIGS_vperm_wide = $(CONFIGS_vperm) flow/vperm_wide/config.mk
SCRIPTS_vperm_lane = flow/vperm_lane
SCRIPTS_vperm_wide_lane = flow/vperm_lane flow/vperm_wide_lane
SCRIPTS_vperm = flow/vperm
SCRIPTS_vperm_wide = flow/vperm flow/vperm_wide

-include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 8
PICTURE_EXE ?= openroad

.DEFAULT_GOAL := all
.PHONY: all lane lane-cts lane-grt lane-route lane-gds lane-views unit unit-cts unit-grt unit-route unit-gds check-floorplan clean-layout ci signoff
all: lane unit

# LEVELS
# Each level runs the stock flow in build/LEVEL/flow. This file decides which stage is stale: a
# stage's signature changes only when the content of its inputs does, and the flow is then
# asked to redo that stage and everything after it.
lane: $(BUILD)/$(LANE_LEVEL)/placed.def
unit: $(BUILD)/$(UNIT_LEVEL)/placed.def

LANE_NETLIST ?= $(BUILD)/vperm_lane/synth/vperm_lane.v
LANE_SDC ?= constraints/vperm_lane_func.sdc

# Both lane levels share the netlist, which synthesis makes with the lane's constraints, and take
# the same func constraints.
FUNC_SDC_vperm_lane = $(LANE_SDC)
FUNC_SDC_vperm_wide_lane = $(LANE_SDC)
UNIT_NETLIST ?= $(BUILD)/vperm/synth/vperm.v
UNIT_SDC ?= constraints/vperm_func.sdc

# The platform bars the sub-x1 cells (*x1p*, *xp*), the scan flops and the clock gates. Scan flops
# and clock gates must be free to resize, and DFFHQx4 has no scan twin. The sub-x1 cells are named
# by family, so that the delay cells HB2xp67 to HB4xp67 stay free for hold padding (the
# specification, Spare cells). Every stage that sizes or adds cells applies the list
# (flow/dont_use.tcl), so it is part of the platform's signature, and scripts/dont_use_check.py
# reads it from this line.
DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* HB1xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# Stock flow for level $(1)
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(lastword $(CONFIGS_$(1))) \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/flow \
  BUILD_DIR=$(CURDIR)/$(BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"
endef

# Lines of the settings files under the section heading $(2)
section = awk '/^\# [A-Z ]+$$/ { keep = ($$0 == "\# $(2)") } keep' $(1)

# Scripts of a level's own folders: $(1) level, $(2) file names
level_scripts = $(wildcard $(foreach folder,$(SCRIPTS_$(1)),$(addprefix $(folder)/,$(2))))

# Signature of a stage: rewritten only when its text changes
define signature
	@mkdir -p $(@D)
	@{ $(1); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Copy that keeps the old time stamp unless the content changed
define update
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
endef

.PHONY: FORCE
FORCE:

# STAGES OF A LEVEL
# $(1) level, $(2) netlist, $(3) SDC, $(4) further floorplan inputs, $(5) further placement inputs
define level_rules
$(1)_RESULTS := $(BUILD)/$(1)/flow/results/asap7/$(1)/base
$(1)_FLOORPLAN_FILES := flow/dont_use.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/pin_procs.tcl \
  $$(call level_scripts,$(1),macros.tcl strip_rows.tcl pdn.tcl pins.tcl) $(4)
$(1)_PLACE_FILES := flow/scan_stitch.tcl flow/place_repair.tcl flow/dont_use.tcl flow/spares.tcl flow/spare_procs.tcl flow/spare_groups.txt \
  $$(call level_scripts,$(1),spare_sites.tcl place_repair.tcl) $(5)

$$($(1)_RESULTS)/1_2_yosys.v: $(2)
	$$(update)

$$($(1)_RESULTS)/1_2_yosys.sdc: $(3)
	$$(update)

$(BUILD)/$(1)/flow/platform.sig: FORCE
	$$(call signature,$$(call section,$(CONFIGS_$(1)),PLATFORM); echo '$(DONT_USE)')

$(BUILD)/$(1)/flow/floorplan.sig: FORCE
	$$(call signature,$$(call section,$(CONFIGS_$(1)),FLOORPLAN); cat $$($(1)_FLOORPLAN_FILES))

$(BUILD)/$(1)/flow/place.sig: FORCE
	$$(call signature,$$(call section,$(CONFIGS_$(1)),PLACEMENT); cat $$($(1)_PLACE_FILES))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $(BUILD)/$(1)/flow/platform.sig
	$$(call orfs,$(1)) do-1_synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $(BUILD)/$(1)/flow/floorplan.sig
	$$(call orfs,$(1)) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $(BUILD)/$(1)/flow/place.sig
	$$(call orfs,$(1)) do-place

$(BUILD)/$(1)/placed.def: $$($(1)_RESULTS)/3_place.odb flow/report_place.tcl flow/picture.tcl flow/picture_view.tcl
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_DIR=$(CURDIR)/$(BUILD)/$(1)
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	  REPORT_DIR=$(CURDIR)/$(BUILD)/$(1) OPENROAD_EXE=$$(shell command -v $(PICTURE_EXE))
endef

# The placement hook in tools/, which the placement settings name
PLACE_HOOKS := tools/place_settings.tcl

$(eval $(call level_rules,vperm_lane,$(LANE_NETLIST),$(LANE_SDC),,$(PLACE_HOOKS)))
$(eval $(call level_rules,vperm_wide_lane,$(LANE_NETLIST),$(FUNC_SDC_vperm_wide_lane),,$(PLACE_HOOKS)))
$(eval $(call level_rules,vperm,$(UNIT_NETLIST),$(UNIT_SDC),$(BUILD)/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane.lef,$(PLACE_HOOKS)))
$(eval $(call level_rules,vperm_wide,$(UNIT_NETLIST),$(UNIT_SDC),$(BUILD)/vperm_wide_lane/flow/results/asap7/vperm_wide_lane/base/vperm_lane.lef,$(PLACE_HOOKS)))

# STAGES AFTER PLACEMENT
# From the clock tree on, the flow repairs at the slow and the fast corner together, and the top
# repairs hold at SS against the lane's budgets as well (scripts/budget_views.py).
orfs_corners = $(call orfs,$(1)) CORNERS="$(CORNERS_$(1))"
CORNERS_vperm_lane = slow fast
CORNERS_vperm_wide_lane = slow fast
CORNERS_vperm = slow fast slowhold
CORNERS_vperm_wide = slow fast slowhold

# $(1) level
define route_rules
$(1)_CTS_FILES := flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_procs.tcl flow/port_delay_procs.tcl flow/spare_procs.tcl \
  flow/dont_use.tcl flow/repair_procs.tcl

$(BUILD)/$(1)/flow/cts.sig: FORCE
	$$(call signature,$$(call section,$(CONFIGS_$(1)),CLOCK TREE); cat $$($(1)_CTS_FILES))

$(1)_GRT_FILES := $$(call level_scripts,$(1),global_route.tcl) flow/grt_repair.tcl flow/dont_use.tcl flow/repair_procs.tcl \
  tools/grt_hold.tcl

$(BUILD)/$(1)/flow/grt.sig: FORCE
	$$(call signature,$$(call section,$(CONFIGS_$(1)),GLOBAL ROUTE); cat $$($(1)_GRT_FILES) /dev/null)

$(BUILD)/$(1)/flow/route.sig: FORCE
	$$(call signature,$$(call section,$(CONFIGS_$(1)),DETAILED ROUTE); cat flow/route_trim.tcl flow/dont_use.tcl)

$(BUILD)/$(1)/flow/finish.sig: FORCE
	$$(call signature,$$(call section,$(CONFIGS_$(1)),FINISHING))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $(BUILD)/$(1)/flow/cts.sig
	$$(call orfs_corners,$(1)) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $(BUILD)/$(1)/flow/grt.sig
	$$(call orfs_corners,$(1)) do-grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $(BUILD)/$(1)/flow/route.sig
	$$(call orfs_corners,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/5_route.odb $(BUILD)/$(1)/flow/finish.sig
	$$(call orfs_corners,$(1)) do-finish

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$(call orfs,$(1)) do-gds

$(BUILD)/$(1)/routed.txt: $$($(1)_RESULTS)/6_final.def flow/report_route.tcl flow/picture_route.tcl flow/picture_route_view.tcl
	$$(call orfs_corners,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=report_route \
	  REPORT_DIR=$(CURDIR)/$(BUILD)/$(1)
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/picture_route.tcl RUN_LOG_NAME_STEM=picture_route \
	  REPORT_DIR=$(CURDIR)/$(BUILD)/$(1) OPENROAD_EXE=$$(shell command -v $(PICTURE_EXE))
endef

$(eval $(call route_rules,vperm_lane))
$(eval $(call route_rules,vperm_wide_lane))

LANE_RESULTS_DIR = $($(LANE_LEVEL)_RESULTS)
lane-cts: $(LANE_RESULTS_DIR)/4_cts.odb
lane-grt: $(LANE_RESULTS_DIR)/5_1_grt.odb
lane-route: $(LANE_RESULTS_DIR)/5_route.odb
lane-gds: $(LANE_RESULTS_DIR)/6_final.gds $(BUILD)/$(LANE_LEVEL)/routed.txt
lane-views: $(LANE_RESULTS_DIR)/vperm_lane.lef

# RELEASED TOP
# The tap reports, the flat timing, the scan check of the routed netlists and the hand-off read the
# top's base variant; RELEASE_VARIANT names an ECO variant instead, RELEASE_SDC its further constraints
# and RELEASE_ECO_REPORT its ECO stage's report.
RELEASE_VARIANT ?= base
RELEASE_RESULTS = $(BUILD)/$(UNIT_LEVEL)/flow/results/asap7/$(UNIT_LEVEL)/$(RELEASE_VARIANT)
RELEASE_SDC ?=
RELEASE_ECO_REPORT ?=

# ROUTED UNIT
# The lanes' GDS is merged into the top's. Each corner's tap report is read in a session of its own.
$(eval $(call route_rules,vperm))
$(eval $(call route_rules,vperm_wide))
vperm_CTS_FILES += flow/vperm/clock_tree.tcl flow/vperm/clock_balance.tcl flow/vperm/tap_procs.tcl \
  flow/clock_rc.tcl scripts/clock_spef.py
vperm_wide_CTS_FILES += flow/vperm/clock_tree.tcl flow/vperm/clock_balance.tcl flow/vperm/tap_procs.tcl \
  flow/clock_rc.tcl scripts/clock_spef.py
vperm_GRT_FILES += flow/clock_rc.tcl scripts/clock_spef.py
vperm_wide_GRT_FILES += flow/clock_rc.tcl scripts/clock_spef.py

$(vperm_RESULTS)/6_final.gds: $(vperm_lane_RESULTS)/6_final.gds
$(vperm_wide_RESULTS)/6_final.gds: $(vperm_wide_lane_RESULTS)/6_final.gds

$(BUILD)/$(UNIT_LEVEL)/clock_taps.txt: $(RELEASE_RESULTS)/6_final.def flow/vperm/report_taps.tcl flow/vperm/tap_procs.tcl
	$(call orfs,$(UNIT_LEVEL)) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/vperm/report_taps.tcl \
	  RUN_LOG_NAME_STEM=report_taps_slow CORNERS=slow TAP_REPORT=$(CURDIR)/$(@:.txt=_slow.txt)
	$(call orfs,$(UNIT_LEVEL)) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/vperm/report_taps.tcl \
	  RUN_LOG_NAME_STEM=report_taps_fast CORNERS=fast TAP_REPORT=$(CURDIR)/$(@:.txt=_fast.txt)
	cat $(@:.txt=_slow.txt) $(@:.txt=_fast.txt) > $@

UNIT_RESULTS_DIR = $($(UNIT_LEVEL)_RESULTS)
unit-cts: $(UNIT_RESULTS_DIR)/4_cts.odb
unit-grt: $(UNIT_RESULTS_DIR)/5_1_grt.odb
unit-route: $(UNIT_RESULTS_DIR)/5_route.odb
unit-gds: $(UNIT_RESULTS_DIR)/6_final.gds $(BUILD)/$(UNIT_LEVEL)/routed.txt

# METAL-ONLY ECO
# A variant of a routed level, started from the base variant's 6_final.odb. The edit script
# (ECO_EDITS_<level>) rewires placed cells, only the nets it touches are routed again, and the stock
# final report and GDS steps then run on the variant. ECO_SDC_<level> lists constraints that the
# variant adds. The base's results are read here and never made, so that an ECO can not start the
# base flow again. No edit script is committed: the next change brings its own.
ECO_VARIANT ?= eco
ECO_EDITS_vperm ?=
ECO_SDC_vperm ?=

# $(1) level
define eco_rules
$(1)_ECO_RESULTS := $(BUILD)/$(1)/flow/results/asap7/$(1)/$(ECO_VARIANT)

$(BUILD)/$(1)/flow/$(ECO_VARIANT).sig: FORCE
	$$(call signature,$$(call section,$(CONFIGS_$(1)),FINISHING); cat flow/eco.tcl $$(ECO_EDITS_$(1)) $$(ECO_SDC_$(1)))

$$($(1)_ECO_RESULTS)/6_1_fill.odb: $$($(1)_RESULTS)/6_final.odb $(BUILD)/$(1)/flow/$(ECO_VARIANT).sig
	@test -n "$$(ECO_EDITS_$(1))" || { echo "ECO_EDITS_$(1) names no edit script"; exit 1; }
	$$(call orfs_corners,$(1)) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE=$(CURDIR)/$$($(1)_RESULTS) ECO_EDITS=$(CURDIR)/$$(ECO_EDITS_$(1)) ECO_SDC=$$(addprefix $(CURDIR)/,$$(ECO_SDC_$(1)))

$$($(1)_ECO_RESULTS)/6_final.def: $$($(1)_ECO_RESULTS)/6_1_fill.odb
	$$(call orfs_corners,$(1)) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_ECO_RESULTS)/6_final.def
	$$(call orfs,$(1)) FLOW_VARIANT=$(ECO_VARIANT) do-gds
endef

$(eval $(call eco_rules,vperm))

.PHONY: unit-eco unit-eco-gds
unit-eco: $(vperm_ECO_RESULTS)/6_final.def
unit-eco-gds: $(vperm_ECO_RESULTS)/6_final.gds

# Picture of the unit's parts, the README's: die, lanes, SRAMs, the top region and the top's clock
# wires on M6 and M7. The stem names the top's variant, so build/vperm/unit_picture_eco.png draws an ECO variant.
PYTHON_EXE ?= python3
.PHONY: unit-picture
unit-picture: $(BUILD)/$(UNIT_LEVEL)/unit_picture_$(RELEASE_VARIANT).png
$(BUILD)/$(UNIT_LEVEL)/unit_picture_%.png: $(BUILD)/$(UNIT_LEVEL)/flow/results/asap7/$(UNIT_LEVEL)/%/6_final.def $(LANE_RESULTS_DIR)/6_final.def scripts/unit_picture.py \
  scripts/spares.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/unit_picture.py $< $(word 2,$^) \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef --width 1200 --out $@

# LANE VIEWS
# Each corner's timing view is written from the routed lane in a session of its own, next to the
# lane's databases. $(1) lane level, $(2) its top level
define view_rules
$$($(1)_RESULTS)/vperm_lane.lef: $$($(1)_RESULTS)/6_final.def flow/views.tcl
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow CORNER=WC
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical CORNER=TC
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast CORNER=BC

# The top's flow reads budget views of the lane: the lane's own views with their setup and hold
# checks and their output delays set by the lane's port budgets, so that the top's repair keeps to
# its side of each budget. Sign-off reads the lane's own views.
# The slowhold view is written from the slow view.
$$($(1)_RESULTS)/vperm_lane_budget_%.lib: $$($(1)_RESULTS)/vperm_lane.lef scripts/budget_views.py $$(FUNC_SDC_$(1))
	python3 scripts/budget_views.py $$($(1)_RESULTS)/vperm_lane_$$(*:slowhold=slow).lib $$(FUNC_SDC_$(1)) \
	  --corner $$* --insertion $$($(1)_RESULTS)/vperm_lane_$$(*:slowhold=slow).insertion --out $$@

$$($(2)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/vperm_lane.lef $$(addprefix $$($(1)_RESULTS)/vperm_lane_budget_,slow.lib fast.lib slowhold.lib)
endef

$(eval $(call view_rules,vperm_lane,vperm))
$(eval $(call view_rules,vperm_wide_lane,vperm_wide))

# PLACED LANE
# Netlist of the placed lane for the equivalence check, and the checks that CI holds the placement to.
$(BUILD)/$(LANE_LEVEL)/placed.v: $(LANE_RESULTS_DIR)/3_place.odb flow/write_netlist.tcl
	$(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist NETLIST=$(CURDIR)/$@

.PHONY: check-placed-lane
check-placed-lane: $(BUILD)/vperm_lane/placed.def flow/ci_checks.tcl
	$(call orfs,vperm_lane) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks REPORT_DIR=$(CURDIR)/$(BUILD)/vperm_lane

# CHECKS
check-floorplan: $(BUILD)/$(LANE_LEVEL)/placed.def $(BUILD)/$(UNIT_LEVEL)/placed.def
	python3 scripts/check_floorplan.py $(LANE_LEVEL) --build $(BUILD)
	python3 scripts/check_floorplan.py $(UNIT_LEVEL) --build $(BUILD)

# OUTLINE FAULT
# Each level's floorplan check holds it to its own product's outline, so it must reject the other
# product's placed layout of the same level: the wide lane's check on the current lane's DEF and the
# reverse, and each top's check on the other top's DEF. As with the other fault targets, this one
# must end in error: it fails when every cross run failed on the die and ran to its count of failed
# items, and passes, the sign of a broken check, when a cross run passed or could not run.
OUTLINE_FAULT_DIR = $(BUILD)/owncheck/faults/outline
# check level:level of the layout
OUTLINE_CROSS = vperm_wide_lane:vperm_lane vperm_lane:vperm_wide_lane vperm_wide:vperm vperm:vperm_wide

.PHONY: outline-fault
outline-fault: $(foreach level,vperm_lane vperm_wide_lane vperm vperm_wide,$(BUILD)/$(level)/placed.def) scripts/check_floorplan.py
	mkdir -p "$$(readlink -m $(OUTLINE_FAULT_DIR))"
	@rejected=0; \
	for cross in $(OUTLINE_CROSS); do \
	    level=$${cross%%:*}; layout=$${cross##*:}; log=$(OUTLINE_FAULT_DIR)/$${level}_on_$$layout.txt; \
	    python3 scripts/check_floorplan.py $$level --build $(BUILD) --def $(BUILD)/$$layout/placed.def > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL  die ' $$log && grep -Eq '^[1-9][0-9]* failed$$' $$log; then \
	        rejected=$$((rejected + 1)); echo "rejected: $$level check on the $$layout layout, $$(tail -1 $$log)"; \
	    else \
	        echo "NOT REJECTED: $$level check on the $$layout layout, exit $$status"; \
	    fi; \
	    grep -m 1 '^FAIL  die ' $$log || tail -2 $$log; \
	done; \
	echo "outline fault: $$rejected of $(words $(OUTLINE_CROSS)) wrong outlines rejected"; \
	[ $$rejected -ne $(words $(OUTLINE_CROSS)) ]

# HOLD NAME FAULT
# The cell-share check and the top's cell classes count two names as hold buffers: hold and a
# number, from hold repair, and hold_end and a number, from the single-end padding of the global
# route stage. They run on two copies of the product's routed top, which is read here and never
# made. In the pads copy the repair's BUF and HB rebuffers are renamed as pads, so that the hold
# buffers exceed 6% of the cell area only if the pads count, and the top itself must pass. In the
# second copy one hold buffer is renamed hold_eco and its number, a name that no hold step gives,
# and both scripts must stop on it. As with the other fault targets, this one must end in error: it
# fails when all three runs were rejected for those reasons, and passes, the sign of a broken check,
# when a run passed or could not run.
HOLD_NAME_FAULT_DIR = $(BUILD)/owncheck/faults/hold_names

# Copy of the DEF $(1) in which the components named $(2) and a number, on masters that match $(3),
# take the name $(4) with the same number in the components and the nets, the first $(5) of them
# or all where $(5) is 0
define rename_components
awk -v stem=$(2) -v masters='$(3)' -v name=$(4) -v most=$(5) ' \
	  FNR == NR && $$1 == "COMPONENTS" { inside = 1 } \
	  FNR == NR && $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
	  FNR == NR { if (inside && $$1 == "-" && $$2 ~ "^" stem "[0-9]+$$" && $$3 ~ masters && (most == 0 || renamed < most)) { \
	      new[$$2] = name substr($$2, length(stem) + 1); renamed++ } next } \
	  { for (i = 1; i <= NF; i++) if ($$i in new) $$i = new[$$i]; print }' $(1) $(1)
endef

.PHONY: hold-names-fault
hold-names-fault: scripts/cell_shares.py scripts/top_cells.py
	mkdir -p "$$(readlink -m $(HOLD_NAME_FAULT_DIR))"
	@def=$(UNIT_RESULTS_DIR)/6_final.def; dir=$(HOLD_NAME_FAULT_DIR); rejected=0; \
	judge() { if [ "$$1" = yes ]; then rejected=$$((rejected + 1)); echo "rejected: $$2"; \
	          else echo "NOT REJECTED: $$2, $$3"; fi; }; \
	$(call rename_components,$$def,rebuffer,^(BUF|HB),hold_end,0) > $$dir/pads.def; \
	$(call rename_components,$$def,hold,.,hold_eco,1) > $$dir/hold_eco.def; \
	python3 scripts/cell_shares.py $$def > $$dir/shares_top.txt 2>&1; top=$$?; \
	python3 scripts/cell_shares.py $$dir/pads.def > $$dir/shares_pads.txt 2>&1; status=$$?; \
	[ $$top -eq 0 ] && [ $$status -eq 1 ] && grep -q '^FAIL  hold buffers, share of cell area' $$dir/shares_pads.txt \
	    && grep -Eq '^single-end hold pads [1-9]' $$dir/shares_pads.txt && verdict=yes || verdict=no; \
	judge $$verdict "cell shares of the pads copy" "exit $$status, top alone exit $$top"; \
	grep -E '^(pass|FAIL) +hold|^single-end' $$dir/shares_top.txt | sed 's/^/  top: /'; \
	grep -E '^(pass|FAIL) +hold|^single-end' $$dir/shares_pads.txt | sed 's/^/  pads copy: /'; \
	python3 scripts/cell_shares.py $$dir/hold_eco.def > $$dir/shares_hold_eco.txt 2>&1; status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL instances named like hold buffers.* hold_eco[0-9]' $$dir/shares_hold_eco.txt \
	    && verdict=yes || verdict=no; \
	judge $$verdict "cell shares of the hold_eco copy" "exit $$status"; \
	sed 's/^/  /' $$dir/shares_hold_eco.txt | tail -1; \
	python3 scripts/top_cells.py $$dir/hold_eco.def --synth $(UNIT_NETLIST) --lane-lef $(LANE_RESULTS_DIR)/vperm_lane.lef \
	  > $$dir/top_cells_hold_eco.txt 2>&1; status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL unknown instance name pattern: hold_eco[0-9]' $$dir/top_cells_hold_eco.txt \
	    && verdict=yes || verdict=no; \
	judge $$verdict "top cells of the hold_eco copy" "exit $$status"; \
	sed 's/^/  /' $$dir/top_cells_hold_eco.txt | tail -1; \
	echo "hold name fault: $$rejected of 3 runs rejected"; \
	[ $$rejected -ne 3 ]

clean-layout:
	rm -rf $(BUILD)/$(LANE_LEVEL)/flow $(BUILD)/$(UNIT_LEVEL)/flow

# LANDING CHECKS
ci:
	bash scripts/ci.sh

# PLACED UNIT
# Netlist of the placed top for the scan shift check. The lanes stay instances of vperm_lane, whose
# own placed netlist the check reads beside it.
$(BUILD)/vperm/placed.v: $(vperm_RESULTS)/3_place.odb flow/write_netlist.tcl
	$(call orfs,vperm) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist NETLIST=$(CURDIR)/$@

# OWN SIMULATION CHECKS
# Inputs of the scan shift and four-state checks in tools/tools.mk. SCAN_STAGE picks the placed
# netlists (CI) or the routed ones (make signoff). Each chain's length and polarity are traced in
# the same stage's DEF, so that the simulated netlist is held to the layout's own stitching.
SCAN_STAGE ?= placed
SCAN_DEF_placed_vperm_lane = $(BUILD)/$(LANE_LEVEL)/placed.def
SCAN_DEF_placed_vperm = $(BUILD)/$(UNIT_LEVEL)/placed.def
SCAN_DEF_routed_vperm_lane = $(LANE_RESULTS_DIR)/6_final.def
SCAN_DEF_routed_vperm = $(RELEASE_RESULTS)/6_final.def

$(BUILD)/$(LANE_LEVEL)/scan_chains_$(SCAN_STAGE).sv: $(SCAN_DEF_$(SCAN_STAGE)_vperm_lane) scripts/scan_chains.py scripts/check_floorplan.py
	python3 scripts/scan_chains.py vperm_lane --def $< --package $@ > $(@:.sv=.txt) || { tail -1 $(@:.sv=.txt); exit 1; }
	tail -1 $(@:.sv=.txt)

$(BUILD)/$(UNIT_LEVEL)/scan_chains_$(SCAN_STAGE).sv: $(SCAN_DEF_$(SCAN_STAGE)_vperm) $(SCAN_DEF_$(SCAN_STAGE)_vperm_lane) scripts/scan_chains.py scripts/check_floorplan.py
	python3 scripts/scan_chains.py vperm --def $< --lane-def $(SCAN_DEF_$(SCAN_STAGE)_vperm_lane) --package $@ > $(@:.sv=.txt) || { tail -1 $(@:.sv=.txt); exit 1; }
	tail -1 $(@:.sv=.txt)

# Netlists of the routed levels for the scan shift check, without taps and fill.
$(BUILD)/$(LANE_LEVEL)/routed.v: $(LANE_RESULTS_DIR)/6_final.def flow/write_netlist.tcl
	$(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_routed_netlist \
	  NETLIST_STAGE=6_final NETLIST=$(CURDIR)/$@

$(BUILD)/$(UNIT_LEVEL)/routed.v: $(RELEASE_RESULTS)/6_final.def flow/write_netlist.tcl
	$(call orfs,$(UNIT_LEVEL)) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_routed_netlist \
	  NETLIST_STAGE=6_final NETLIST=$(CURDIR)/$@

# The kit models only its RVT cells. The LVT and SLVT cells behave alike, so their models are
# copies with the suffix changed.
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(BUILD)/checks/cells/models.txt: $(KIT_CELL_MODELS)
	mkdir -p "$$(readlink -m $(@D))"
	rm -f $@.new
	for model in $(KIT_CELL_MODELS); do \
	    echo $$model >> $@.new; \
	    for flavour in L SL; do \
	        copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${flavour}VT_/"); \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy || exit 1; \
	        echo $$copy >> $@.new; \
	    done; \
	done
	mv $@.new $@

# SOURCE SLICES
# Every bench run of design.json with the slice monitor bound into the bench (slice_run in
# tools/tools.mk). A run passes when it exits 0, its last bench verdict is BENCH PASS, and the
# monitor's count line shows slices passed and none failed. SLICE_RTL takes another copy of the RTL.
SLICE_DIR ?= $(BUILD)/slices
SLICE_RTL ?= $(UNIT_RTL)
SLICE_BENCH ?= $(BENCH_FILES)
SLICE_DESIGN ?= design.json
SLICE_MONITOR = tb/vperm_slice_monitor.sv

.PHONY: check-slices
check-slices: $(SLICE_RTL) $(MACRO_MODELS) $(SLICE_BENCH) $(SLICE_MONITOR)
	mkdir -p "$$(readlink -m $(SLICE_DIR))"
	python3 -c 'import json; print("\n".join(json.load(open("$(SLICE_DESIGN)"))["bench"]["plusargs"]))' > $(SLICE_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	    log=$(SLICE_DIR)/$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-').log; \
	    rm -f $$log; \
	    $(call slice_run,$$plusargs +period_ns=$(BENCH_PERIOD_NS),$$log); status=$$?; \
	    bench=$$(grep -s '^BENCH' $$log | tail -1); \
	    count=$$(grep -sE '^slice check: [0-9]+ slices passed, [0-9]+ failed$$' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && echo "$$count" | grep -Eq ': [1-9][0-9]* slices passed, 0 failed$$'; then \
	        echo "PASS $$plusargs: $${count#slice check: }"; \
	        passed=$$((passed + 1)); \
	    else \
	        first=$$(grep -so 'slice check: cycle .*' $$log | head -1); \
	        echo "FAIL $$plusargs: $${first:-$${bench:-no bench verdict}}, see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(SLICE_DIR)/runs.txt; \
	echo "check-slices: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# SRAM ENABLE DUTY
# The workload run of the unit's and of the lane's bench with the duty monitor bound into every SRAM
# wrapper and the gate monitor into every macro (duty_run in tools/tools.mk), and the saving that
# gating each port's clock with its enable predicts from the Liberty. The target fails on a failed
# run, a missing or unread monitor line, an enable that changed in the low phase of its clock, or a
# clock edge that reached a macro pin while its port was idle.
DUTY_DIR ?= $(BUILD)/sram_duty
DUTY_MONITOR = tests/sram_duty_monitor.sv
DUTY_PLUSARGS = +test=workload +period_ns=$(BENCH_PERIOD_NS)
DUTY_UNIT_FILES = $(UNIT_RTL) $(BENCH_FILES)
DUTY_LANE_FILES = $(LANE_RTL) $(call json_list,designs/vperm_lane.json,data["bench"]["files"])
DUTY_LANE_INSTANCE = $(call json_list,designs/vperm_lane.json,[data["bench"]["instance"]])
DUTY_UNIT_TARGET_MW = 95.0
DUTY_LANE_TARGET_MW = 16.0
# Sign-off power of release 1.3's layouts, before the SRAM clock gates (signoff_unit_8, signoff_lane_6).
# Those ran at 1.0 GHz, so the saving is predicted at that clock too.
DUTY_UNIT_BEFORE_MW = 110.43
DUTY_LANE_BEFORE_MW = 18.363
DUTY_PREDICTION_PERIOD_NS = 1.0

.PHONY: sram-duty
sram-duty: $(DUTY_MONITOR) scripts/sram_duty.py $(MACRO_MODELS) $(DUTY_UNIT_FILES) $(DUTY_LANE_FILES)
	mkdir -p "$$(readlink -m $(DUTY_DIR))"
	@failed=0; \
	for level in vperm vperm_lane; do rm -f $(DUTY_DIR)/$$level.log; done; \
	$(call duty_run,$(DUTY_UNIT_FILES),$(DUTY_PLUSARGS),$(DUTY_DIR)/vperm.log) \
	    || { echo "FAIL unit run exited $$?, see $(DUTY_DIR)/vperm.log"; failed=1; }; \
	$(call duty_run,$(DUTY_LANE_FILES),$(DUTY_PLUSARGS),$(DUTY_DIR)/vperm_lane.log) \
	    || { echo "FAIL lane run exited $$?, see $(DUTY_DIR)/vperm_lane.log"; failed=1; }; \
	python3 scripts/sram_duty.py --unit-log $(DUTY_DIR)/vperm.log --lane-log $(DUTY_DIR)/vperm_lane.log \
	    --lane-instance $(DUTY_LANE_INSTANCE) --liberty-dir $(LIBERTY_DIR) \
	    --unit-target-mw $(DUTY_UNIT_TARGET_MW) --lane-target-mw $(DUTY_LANE_TARGET_MW) \
	    --unit-before-mw $(DUTY_UNIT_BEFORE_MW) --lane-before-mw $(DUTY_LANE_BEFORE_MW) --period-ns $(DUTY_PREDICTION_PERIOD_NS) \
	    > $(DUTY_DIR)/prediction.txt || failed=1; \
	cat $(DUTY_DIR)/prediction.txt; \
	[ $$failed -eq 0 ]

# A faulty copy of an RTL file: the sed script named second changes exactly one line of the first
define fault_copy
	mkdir -p "$$(readlink -m $(@D))"
	sed -f $(word 2,$^) $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 1
endef

# SRAM GATE FAULT
# The gate monitor of sram-duty must fail on this copy of the SRAM clock gate, whose test enable is
# inverted, so that the gate passes every edge in func mode; the mutant draw left that mutant
# standing, since it changes no output. The fault target must therefore end in error.
SRAM_GATE_FAULT_DIR = $(BUILD)/owncheck/faults/sram_gate

$(SRAM_GATE_FAULT_DIR)/vperm_sram_clock_gate.sv: rtl/vperm_sram_clock_gate.sv tests/cases/sram_gate_se_inverted.sed
	$(fault_copy)

.PHONY: sram-gate-fault
sram-gate-fault: $(SRAM_GATE_FAULT_DIR)/vperm_sram_clock_gate.sv
	$(MAKE) --no-print-directory sram-duty DUTY_DIR=$(SRAM_GATE_FAULT_DIR) \
	  UNIT_RTL="$(patsubst rtl/vperm_sram_clock_gate.sv,$<,$(UNIT_RTL))" \
	  LANE_RTL="$(patsubst rtl/vperm_sram_clock_gate.sv,$<,$(LANE_RTL))"

# SRAM TEST MODE
# The unit's RTL in func cycles, in scan loads of shift cycles with capture cycles between them, and in
# func cycles again, with random enables, addresses and data forced onto every SRAM wrapper and a monitor
# bound into each (sram_test_run in tools/tools.mk). In capture no clock edge may reach a macro pin, in
# shift every edge must, and in both no read or write may land and no word may change. Each seed of
# SRAM_TEST_SEEDS is a run of its own with its own table and verdict. The target fails on a failed run, on
# a missing or unparsed line, and on two seeds that drew the same stream. SRAM_TEST_RTL takes another copy
# of the RTL.
SRAM_TEST_DIR ?= $(BUILD)/sram_test_mode
SRAM_TEST_RTL ?= $(UNIT_RTL)
SRAM_TEST_BENCH = tests/sram_test_mode_tb.sv
SRAM_TEST_SEEDS = 1 2

# $(1) folder, $(2) run of tools/tools.mk, $(3) its sources
define sram_test_seeds
	mkdir -p "$$(readlink -m $(1))"
	@failed=0; \
	for seed in $(SRAM_TEST_SEEDS); do \
	    rm -f $(1)/seed_$$seed.log; \
	    $(call $(2),$(3),$$seed,$(1)/seed_$$seed.log); status=$$?; \
	    python3 scripts/sram_test_mode.py $(1)/seed_$$seed.log --seed $$seed --exit-status $$status \
	        > $(1)/table_$$seed.txt || failed=1; \
	    cat $(1)/table_$$seed.txt; \
	done; \
	streams=$$(sed -n 's/^seed [0-9]*, stream //p' $(foreach seed,$(SRAM_TEST_SEEDS),$(1)/table_$(seed).txt) | sort -u | wc -l); \
	if [ $$streams -ne $(words $(SRAM_TEST_SEEDS)) ]; then \
	    echo "FAIL $(words $(SRAM_TEST_SEEDS)) seeds drew $$streams different streams"; \
	    failed=1; \
	fi; \
	[ $$failed -eq 0 ]
endef

.PHONY: check-sram-test-mode
check-sram-test-mode: $(SRAM_TEST_BENCH) scripts/sram_test_mode.py scripts/sram_duty.py $(SRAM_TEST_RTL) $(MACRO_MODELS)
	$(call sram_test_seeds,$(SRAM_TEST_DIR),sram_test_run,$(SRAM_TEST_RTL))

# SRAM TEST MODE ON NETLISTS
# The same runs on the routed netlists of the top and the lane, read together as the scan check reads
# them. The wrappers are flattened there, so scripts/sram_test_nets.py traces each macro's enable pins
# and clock gates back to the cell that gates them with test_mode, and writes a bench module that forces
# the enable at that cell's other input and the address and data nets at the macro's pins, and attaches
# a monitor to the macro's pins. The synthesized gates and clock gates, the clock tree and the buffer
# trees of test_mode and scan_en are then under test. SRAM_TEST_UNIT_NETLIST and SRAM_TEST_LANE_NETLIST
# take other netlists.
SRAM_TEST_NETLIST_DIR ?= $(BUILD)/sram_test_mode_netlist
SRAM_TEST_UNIT_NETLIST ?= $(BUILD)/vperm/routed.v
SRAM_TEST_LANE_NETLIST ?= $(BUILD)/vperm_lane/routed.v
SRAM_TEST_NETS = $(SRAM_TEST_NETLIST_DIR)/sram_test_netlist.sv

$(SRAM_TEST_NETS): $(SRAM_TEST_UNIT_NETLIST) $(SRAM_TEST_LANE_NETLIST) scripts/sram_test_nets.py scripts/sram_duty.py
	mkdir -p "$$(readlink -m $(@D))"
	python3 scripts/sram_test_nets.py --unit $(SRAM_TEST_UNIT_NETLIST) --lane $(SRAM_TEST_LANE_NETLIST) \
	  --liberty $(LIBERTY) --out $@ > $(@:.sv=.txt) || { rm -f $@; tail -1 $(@:.sv=.txt); exit 1; }
	tail -1 $(@:.sv=.txt)

.PHONY: check-sram-test-mode-netlist
check-sram-test-mode-netlist: $(SRAM_TEST_NETS) $(SRAM_TEST_BENCH) scripts/sram_test_mode.py $(CHECK_MODELS) $(MACRO_MODELS)
	$(call sram_test_seeds,$(SRAM_TEST_NETLIST_DIR),sram_test_netlist_run,$(SRAM_TEST_NETS) $(SRAM_TEST_UNIT_NETLIST) $(SRAM_TEST_LANE_NETLIST))

# SRAM TEST MODE FAULT
# The test-mode check must fail on this copy of the SRAM wrapper, whose write enable ignores test_mode,
# with every seed. The lane's mutant draw left that mutant standing, since the bench holds test_mode low.
# The fault targets must therefore end in error, on the RTL and on netlists synthesized from the copy.
SRAM_TEST_FAULT_DIR = $(BUILD)/owncheck/faults/sram_test_mode
SRAM_TEST_FAULT_WRAPPER = $(SRAM_TEST_FAULT_DIR)/vperm_sram_64x64.sv

$(SRAM_TEST_FAULT_WRAPPER): rtl/vperm_sram_64x64.sv tests/cases/sram_write_ignores_test_mode.sed
	$(fault_copy)

.PHONY: sram-test-mode-fault
sram-test-mode-fault: $(SRAM_TEST_FAULT_WRAPPER)
	$(MAKE) --no-print-directory check-sram-test-mode SRAM_TEST_DIR=$(SRAM_TEST_FAULT_DIR) \
	  SRAM_TEST_RTL="$(patsubst rtl/vperm_sram_64x64.sv,$<,$(UNIT_RTL))"

SRAM_TEST_FAULT_LANE_RTL = $(patsubst rtl/vperm_sram_64x64.sv,$(SRAM_TEST_FAULT_WRAPPER),$(LANE_RTL))
SRAM_TEST_FAULT_UNIT_RTL = $(patsubst rtl/vperm_sram_64x64.sv,$(SRAM_TEST_FAULT_WRAPPER),$(UNIT_RTL))

$(SRAM_TEST_FAULT_DIR)/vperm_lane/vperm_lane.v: $(SYNTH_SCRIPT) constraints/vperm_lane_func.sdc $(SRAM_TEST_FAULT_LANE_RTL)
	$(call synthesize,vperm_lane,$(@D),constraints/vperm_lane_func.sdc,,$(SRAM_TEST_FAULT_LANE_RTL))

$(SRAM_TEST_FAULT_DIR)/vperm/vperm.v: $(SYNTH_SCRIPT) constraints/vperm_func.sdc $(SRAM_TEST_FAULT_UNIT_RTL)
	$(call synthesize,vperm,$(@D),constraints/vperm_func.sdc,vperm_lane,$(SRAM_TEST_FAULT_UNIT_RTL))

.PHONY: sram-test-mode-netlist-fault
sram-test-mode-netlist-fault: $(SRAM_TEST_FAULT_DIR)/vperm/vperm.v $(SRAM_TEST_FAULT_DIR)/vperm_lane/vperm_lane.v
	$(MAKE) --no-print-directory check-sram-test-mode-netlist SRAM_TEST_NETLIST_DIR=$(SRAM_TEST_FAULT_DIR)/netlist \
	  SRAM_TEST_UNIT_NETLIST=$< SRAM_TEST_LANE_NETLIST=$(word 2,$^)

# SERIAL CAPTURE
# The capture check (check-serial-capture in tools/tools.mk) must fail on this copy of the AXI slave,
# whose serial_data takes the write data at the middle clk edge of an axi_clk cycle alone, and the
# fault target must therefore end in error. The sed script must change exactly one line.
SERIAL_FAULT_DIR = $(BUILD)/owncheck/faults/serial_capture

$(SERIAL_FAULT_DIR)/vperm_axi.sv: rtl/vperm_axi.sv tests/cases/serial_middle_capture.sed
	$(fault_copy)

.PHONY: serial-capture-fault
serial-capture-fault: $(SERIAL_FAULT_DIR)/vperm_axi.sv
	$(MAKE) --no-print-directory check-serial-capture SERIAL_CAPTURE_RTL="$(patsubst rtl/vperm_axi.sv,$<,$(UNIT_RTL))" \
	  SERIAL_CAPTURE_LOG=$(SERIAL_FAULT_DIR)/serial_capture.log

# READ TURNS
# The lane's read engine under a read port shared in fixed turns. The model check finds every loop of
# a lane that is refused forever, from every state, and passes when each loop requests in every cycle,
# which meets every period and phase; it also checks periods 2 to 256 one by one. The bench
# (check-read-turns in tools/tools.mk) runs the engine's RTL through every period and phase from 2 to 256.
# Both must fail on this copy, whose request choice never asks for a refused word again, so that a
# refused read is only retried in c+3.
READ_TURNS_FAULT_DIR = $(BUILD)/owncheck/faults/read_turns

.PHONY: check-retry-model retry-model-fault read-turns-fault
check-retry-model: rtl/vperm_lane_read.sv scripts/retry_turns.py
	python3 scripts/retry_turns.py --rtl $<

retry-model-fault: $(READ_TURNS_FAULT_DIR)/vperm_lane_read.sv scripts/retry_turns.py
	python3 scripts/retry_turns.py --rtl $<

$(READ_TURNS_FAULT_DIR)/vperm_lane_read.sv: rtl/vperm_lane_read.sv tests/cases/refused_not_asked_again.sed
	$(fault_copy)

read-turns-fault: $(READ_TURNS_FAULT_DIR)/vperm_lane_read.sv
	$(MAKE) --no-print-directory check-read-turns READ_TURNS_RTL=$< READ_TURNS_LOG=$(READ_TURNS_FAULT_DIR)/read_turns.log

# The bench's one-cycle core resets must fail on this copy, whose request and return registers skip
# their reset, the unit mutant draw's survivor of release 1.8 (mutants_5).
READ_RESET_FAULT_DIR = $(BUILD)/owncheck/faults/read_reset

.PHONY: read-reset-fault
$(READ_RESET_FAULT_DIR)/vperm_lane_read.sv: rtl/vperm_lane_read.sv tests/cases/read_pipeline_reset_ignored.sed
	$(fault_copy)

read-reset-fault: $(READ_RESET_FAULT_DIR)/vperm_lane_read.sv
	$(MAKE) --no-print-directory check-read-turns READ_TURNS_RTL=$< READ_TURNS_LOG=$(READ_RESET_FAULT_DIR)/read_turns.log

# SERIAL MUTANTS
# Every mutant of the SERIAL logic, each a text edit of a copy of the RTL, against the bench's runs up to
# the first that fails. The survivors that may stand are listed with their reasons in
# tests/serial_survivors.txt, and the record is left in $(BUILD)/serial_mutants/record.rst.
.PHONY: serial-mutants
serial-mutants:
	python3 scripts/serial_mutants.py --out $(BUILD)/serial_mutants --jobs 4

# FLAT TIMING
# Both routed levels timed as one netlist with their extracted parasitics, one session for each mode
# and corner. The sessions read the copy that flat-inputs makes, so that either level can be rebuilt
# meanwhile.
FLAT_DIR ?= $(PRODUCT_DIR)/flat
FLAT_INPUTS ?= $(FLAT_DIR)/inputs
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_UNANNOTATED_LIMIT ?= 50
FLAT_SCAN_INPUTS ?= scan_in*
FLAT_SDC_func ?= constraints/vperm_func.sdc
FLAT_SDC_shift ?= constraints/vperm_shift.sdc
# A file of endpoints, one a line, whose worst slack each session reports (the paths that an ECO changed)
FLAT_ENDPOINTS ?=
OPENROAD_EXE ?= openroad

FLAT_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
FLAT_LIBERTY_slow := $(LIBERTY)
FLAT_LIBERTY_fast := $(subst _SS_,_FF_,$(LIBERTY))

.PHONY: flat-inputs flat-timing
flat-inputs:
	mkdir -p $(FLAT_INPUTS)/vperm $(FLAT_INPUTS)/vperm_lane
	cp -p $(addprefix $(RELEASE_RESULTS)/6_final.,v spef def sdc) $(FLAT_INPUTS)/vperm/
	cp -p $(addprefix $(LANE_RESULTS_DIR)/6_final.,v spef def sdc) $(FLAT_INPUTS)/vperm_lane/
	ls -l --time-style=full-iso $(FLAT_INPUTS)/vperm $(FLAT_INPUTS)/vperm_lane > $(FLAT_INPUTS)/stamps.txt

# $(1) mode, $(2) corner
define flat_rules
$(FLAT_DIR)/$(1)_$(2)/summary.txt: flow/flat_timing.tcl flow/flat_procs.tcl flow/annotation_procs.tcl $(FLAT_SDC_$(1)) FORCE
	mkdir -p "$$$$(readlink -m $$(@D))"
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_INPUTS=$(FLAT_INPUTS) FLAT_OUT=$$(@D) FLAT_SDC=$(FLAT_SDC_$(1)) \
	  FLAT_LEF="$(FLAT_LEF)" FLAT_LIBERTY="$$(FLAT_LIBERTY_$(2))" FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	  FLAT_SCAN_INPUTS="$(FLAT_SCAN_INPUTS)" \
	  FLAT_EXTRA_SDC="$(RELEASE_SDC)" $(if $(FLAT_ENDPOINTS),FLAT_ENDPOINTS=$(FLAT_ENDPOINTS)) \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/flat_timing.tcl > $$(@D)/flat_timing.log 2>&1 \
	  || { rm -f $$@; tail -5 $$(@D)/flat_timing.log; exit 1; }
	cat $$@

# The routed lane alone, with each placement's lane_index held in turn
$(FLAT_DIR)/lane_$(1)_$(2)/summary.txt: flow/lane_placements.tcl constraints/vperm_lane_$(1).sdc FORCE
	mkdir -p "$$$$(readlink -m $$(@D))"
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_INPUTS=$(FLAT_INPUTS) FLAT_OUT=$$(@D) \
	  FLAT_LEF="$(FLAT_LEF)" FLAT_LIBERTY="$$(FLAT_LIBERTY_$(2))" \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/lane_placements.tcl > $$(@D)/lane_placements.log 2>&1 \
	  || { rm -f $$@; tail -5 $$(@D)/lane_placements.log; exit 1; }
	cat $$@

flat-timing: $(FLAT_DIR)/$(1)_$(2)/summary.txt $(FLAT_DIR)/lane_$(1)_$(2)/summary.txt
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

# 1.0 GHZ GRADE
# The same layout timed flat in func mode at the slower grade's periods, clk 1000 ps and axi_clk
# 2000 ps, with every other constraint as the 1.1 GHz grade has it. Setup and hold of every group
# must be 0 or more.
GRADE_DIR = $(PRODUCT_DIR)/flat_grade_1000
GRADE_SDC = $(GRADE_DIR)/vperm_func.sdc

$(GRADE_SDC): constraints/vperm_func.sdc
	mkdir -p "$$(readlink -m $(@D))"
	sed -e 's/^create_clock -name clk -period 909 /create_clock -name clk -period 1000 /' \
	  -e 's/^create_clock -name axi_clk -period 1818 /create_clock -name axi_clk -period 2000 /' $< > $@
	test "$$(grep -cE '^create_clock -name (clk -period 1000|axi_clk -period 2000) ' $@)" -eq 2

.PHONY: flat-grade
flat-grade: $(GRADE_SDC)
	$(MAKE) --no-print-directory $(GRADE_DIR)/func_slow/summary.txt $(GRADE_DIR)/func_fast/summary.txt \
	  FLAT_DIR=$(GRADE_DIR) FLAT_INPUTS=$(FLAT_INPUTS) FLAT_SDC_func=$(GRADE_SDC)
	awk '$$2 == "setup" || $$2 == "hold" { count++; if ($$3 < 0) { bad++; print "FAIL " FILENAME ": " $$0 } } \
	  END { printf "1.0 GHz grade: %d figures, %d below 0\n", count, bad; exit (bad > 0 || count == 0) }' \
	  $(GRADE_DIR)/func_slow/summary.txt $(GRADE_DIR)/func_fast/summary.txt

# SCAN INPUT FAULT
# The flat timing's scan input check must fail when it is given a port that reaches D pins (rst_n),
# so the fault target must end in error.
.PHONY: flat-scan-fault
flat-scan-fault:
	$(MAKE) --no-print-directory $(BUILD)/owncheck/faults/flat_scan/func_slow/summary.txt \
	  FLAT_DIR=$(BUILD)/owncheck/faults/flat_scan FLAT_INPUTS=$(FLAT_INPUTS) FLAT_SCAN_INPUTS=rst_n

# CROSSTALK BOUND
# The flat timing of both routed levels again, with the couplings of every net longer than
# XTALK_MIN_LENGTH um counted twice at SS and not at all at FF. A net that crosses a lane's boundary
# is as long as its wires at both levels together. xtalk-inputs copies both levels' final databases,
# netlists, DEFs and SPEFs, and extracts the copies again with every coupling kept, so that either
# level can be rebuilt meanwhile.
XTALK_DIR ?= $(PRODUCT_DIR)/xtalk
XTALK_INPUTS ?= $(XTALK_DIR)/inputs
XTALK_MIN_LENGTH = 50
XTALK_FACTOR_slow = 2
XTALK_FACTOR_fast = 0

.PHONY: xtalk-inputs
xtalk-inputs:
	mkdir -p "$$(readlink -m $(XTALK_INPUTS))/vperm" "$$(readlink -m $(XTALK_INPUTS))/vperm_lane"
	cp -p $(addprefix $(RELEASE_RESULTS)/6_final.,v spef def odb) $(XTALK_INPUTS)/vperm/
	cp -p $(addprefix $(LANE_RESULTS_DIR)/6_final.,v spef def odb) $(XTALK_INPUTS)/vperm_lane/
	$(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/coupling_rc.tcl RUN_LOG_NAME_STEM=coupling_rc \
	  COUPLING_DB=$(abspath $(XTALK_INPUTS))/vperm_lane/6_final.odb COUPLING_OUT=$(abspath $(XTALK_INPUTS))/vperm_lane
	$(call orfs,$(UNIT_LEVEL)) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/coupling_rc.tcl \
	  RUN_LOG_NAME_STEM=coupling_rc \
	  COUPLING_DB=$(abspath $(XTALK_INPUTS))/vperm/6_final.odb COUPLING_OUT=$(abspath $(XTALK_INPUTS))/vperm
	ls -l --time-style=full-iso $(XTALK_INPUTS)/vperm $(XTALK_INPUTS)/vperm_lane > $(XTALK_INPUTS)/stamps.txt

# One session of the bound: $(1) scope (long or all), $(2) corner, $(3) folder of the long-net SPEFs,
# $(4) folder of the sessions
define xtalk_session
	mkdir -p "$$(readlink -m $(4))/$(2)"
	FLAT_MODE=func FLAT_CORNER=$(2) FLAT_INPUTS=$(XTALK_INPUTS) FLAT_OUT=$(4)/$(2) \
	  FLAT_LEF="$(FLAT_LEF)" FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	  FLAT_EXTRA_SDC="$(RELEASE_SDC)" XTALK_NETS=$(3) XTALK_SCOPE=$(1) XTALK_FACTOR=$(XTALK_FACTOR_$(2)) \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/xtalk_bound.tcl > $(4)/$(2)/xtalk_bound.log 2>&1 \
	  || { tail -5 $(4)/$(2)/xtalk_bound.log; exit 1; }
endef

# The nets of the bound, both sessions and the report: $(1) scope, $(2) folder, $(3) options of the
# net selection, $(4) options of the report
define xtalk_run
	rm -rf $(2)
	mkdir -p "$$(readlink -m $(2))"
	python3 scripts/xtalk_nets.py --inputs $(XTALK_INPUTS) --min-length $(XTALK_MIN_LENGTH) --out $(2)/nets $(3)
	$(call xtalk_session,$(1),slow,$(2)/nets,$(2))
	$(call xtalk_session,$(1),fast,$(2)/nets,$(2))
	python3 scripts/xtalk_report.py --dir $(2) --inputs $(XTALK_INPUTS) --min-length $(XTALK_MIN_LENGTH) \
	  --unit-sdc constraints/vperm_func.sdc --lane-sdc $(FUNC_SDC_$(LANE_LEVEL)) $(4) > $(2)/report.txt; \
	  status=$$?; cat $(2)/report.txt; exit $$status
endef

XTALK_FILES = flow/xtalk_bound.tcl flow/flat_procs.tcl flow/annotation_procs.tcl scripts/xtalk_nets.py \
  scripts/xtalk_report.py

# The long nets bounded: setup at SS and hold at FF must stay at 0 or more.
.PHONY: xtalk-bound xtalk-all xtalk-fault
xtalk-bound: $(XTALK_FILES)
	$(call xtalk_run,long,$(XTALK_DIR)/bound,,--judge)

# Every net bounded, a record that never fails on slack
xtalk-all: $(XTALK_FILES)
	$(call xtalk_run,all,$(XTALK_DIR)/all,--all,--title "xtalk all nets")

# The bound must fail on this copy of the long nets, whose window bus keeps three times its
# couplings (six times at SS under the bound), so the fault target must end in error.
XTALK_FAULT_BUS = window
XTALK_FAULT_SCALE = 3
xtalk-fault: $(XTALK_FILES)
	$(call xtalk_run,long,$(XTALK_DIR)/fault,--fault-bus $(XTALK_FAULT_BUS) --fault-scale $(XTALK_FAULT_SCALE),--judge)

# TRIAL ROUTE
# The top placed and routed globally around an abstract of the lane's floorplan, before the lane is
# hardened, to see whether the layers over the lanes carry the top's nets. The trial has a build
# folder of its own and stops at the global route. Its timing views of the lane are the routed
# lane's budget views, which only the top's repairs read, so a trial that comes before the lane's
# routing must take an earlier lane's.
TRIAL_LEVEL = $(UNIT_LEVEL)_trial
TRIAL_DIR = $(BUILD)/$(TRIAL_LEVEL)
TRIAL_VIEWS = $(TRIAL_DIR)/views
TRIAL_RESULTS = $(TRIAL_DIR)/flow/results/asap7/$(UNIT_LEVEL)/base
CONFIGS_$(TRIAL_LEVEL) = $(CONFIGS_$(UNIT_LEVEL))
trial_orfs = $(call orfs,$(TRIAL_LEVEL)) LANE_VIEWS=$(CURDIR)/$(TRIAL_VIEWS)

$(TRIAL_VIEWS)/vperm_lane.lef: $(LANE_RESULTS_DIR)/2_floorplan.odb flow/trial_abstract.tcl
	mkdir -p "$$(readlink -m $(@D))"
	$(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/trial_abstract.tcl RUN_LOG_NAME_STEM=trial_abstract \
	  TRIAL_LEF=$(abspath $@)

$(TRIAL_VIEWS)/vperm_lane_budget_%.lib: $(LANE_RESULTS_DIR)/vperm_lane_budget_%.lib
	$(update)

$(TRIAL_RESULTS)/1_2_yosys.v: $(UNIT_NETLIST)
	$(update)

$(TRIAL_RESULTS)/1_2_yosys.sdc: $(UNIT_SDC)
	$(update)

TRIAL_VIEW_FILES = $(addprefix $(TRIAL_VIEWS)/,vperm_lane.lef vperm_lane_budget_slow.lib vperm_lane_budget_fast.lib \
  vperm_lane_budget_slowhold.lib)

$(TRIAL_RESULTS)/3_place.odb: $(TRIAL_RESULTS)/1_2_yosys.v $(TRIAL_RESULTS)/1_2_yosys.sdc $(TRIAL_VIEW_FILES)
	$(trial_orfs) do-1_synth
	$(trial_orfs) do-floorplan
	$(trial_orfs) do-place

$(TRIAL_RESULTS)/4_cts.odb: $(TRIAL_RESULTS)/3_place.odb
	$(trial_orfs) CORNERS="$(CORNERS_$(UNIT_LEVEL))" do-cts

$(TRIAL_RESULTS)/5_1_grt.odb: $(TRIAL_RESULTS)/4_cts.odb
	$(trial_orfs) CORNERS="$(CORNERS_$(UNIT_LEVEL))" do-grt

# Track use of every layer over the whole unit and over each lane, and the router's own final
# report by layer, of the trial's global route or of the product's. $(1) database
define route_use
	ROUTE_USE_DB=$(abspath $(1)) ROUTE_USE_REPORT=$(abspath $@.table) \
	  $(OPENROAD_EXE) -exit -no_init flow/route_use.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
	awk '/Final congestion report/ { count = 11 } count-- > 0' $(subst /results/,/logs/,$(dir $(1)))5_1_grt.log > $@.router
	test -s $@.router
	{ printf 'layout %s sha1 %.12s\n' $(1) "$$(sha1sum < $(1))"; cat $@.table; echo; cat $@.router; } > $@
	rm $@.table $@.router
	cat $@
endef

ROUTE_USE_FILES = flow/route_use.tcl

$(TRIAL_DIR)/route_use.txt: $(TRIAL_RESULTS)/5_1_grt.odb $(ROUTE_USE_FILES)
	$(call route_use,$<)

$(BUILD)/$(UNIT_LEVEL)/route_use.txt: $(UNIT_RESULTS_DIR)/5_1_grt.odb $(ROUTE_USE_FILES)
	$(call route_use,$<)

# CLOCK BUDGET
# The top's H-tree before routing, at its clock tree stage, with the lane's own views: the trunk
# to each branch, the arms to the lanes' pins, the window and bank branches, the lanes' trees and
# the skew that they give across the unit. Each corner is read in a session of its own.
# $(1) level, $(2) database, $(3) further flow variables
CLOCK_BUDGET_FILES = flow/clock_budget.tcl flow/clock_procs.tcl flow/vperm/tap_procs.tcl \
  $(addprefix $(LANE_RESULTS_DIR)/vperm_lane_,slow.lib slow.insertion fast.lib fast.insertion)

define clock_budget
	$(foreach corner,slow fast,$(call orfs,$(1)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/clock_budget.tcl \
	  RUN_LOG_NAME_STEM=clock_budget_$(corner) CORNERS=$(corner) BUDGET_STAGE=$(basename $(notdir $(2))) \
	  BUDGET_LANE_VIEW=$(abspath $(LANE_RESULTS_DIR))/vperm_lane_$(corner).lib \
	  BUDGET_LANE_INSERTION=$(abspath $(LANE_RESULTS_DIR))/vperm_lane_$(corner).insertion \
	  BUDGET_REPORT=$(abspath $(@:.txt=_$(corner).txt)) &&) true
	{ printf 'layout %s sha1 %.12s\n' $(2) "$$(sha1sum < $(2))"; \
	  printf 'lane %s sha1 %.12s\n' $(LANE_RESULTS_DIR)/6_final.def "$$(sha1sum < $(LANE_RESULTS_DIR)/6_final.def)"; \
	  cat $(@:.txt=_slow.txt) $(@:.txt=_fast.txt); } > $@
	cat $@
endef

$(TRIAL_DIR)/clock_budget.txt: $(TRIAL_RESULTS)/4_cts.odb $(CLOCK_BUDGET_FILES)
	$(call clock_budget,$(TRIAL_LEVEL),$<,LANE_VIEWS=$(CURDIR)/$(TRIAL_VIEWS))

$(BUILD)/$(UNIT_LEVEL)/clock_budget.txt: $(UNIT_RESULTS_DIR)/4_cts.odb $(CLOCK_BUDGET_FILES)
	$(call clock_budget,$(UNIT_LEVEL),$<)

.PHONY: trial-route trial-abstract trial-clock-budget route-use clock-budget
trial-abstract: $(TRIAL_VIEWS)/vperm_lane.lef
trial-route: $(TRIAL_DIR)/route_use.txt
trial-clock-budget: $(TRIAL_DIR)/clock_budget.txt
route-use: $(BUILD)/$(UNIT_LEVEL)/route_use.txt
clock-budget: $(BUILD)/$(UNIT_LEVEL)/clock_budget.txt

# WHOLE SIGN-OFF
# Every level to GDS, then the flat timing and the hand-off views, the sign-off command at each
# level and the own checks.
# SIGNOFF_FLAGS go to both sign-off runs: --release applies the release bars.
# 'make signoff' signs off both products, one after the other, and fails if either does.
.PHONY: signoff-product
signoff:
	@status=0; \
	for product in vperm vperm_wide; do \
	    $(MAKE) --no-print-directory signoff-product PRODUCT=$$product SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	done; \
	exit $$status

signoff-product: lane-gds lane-views unit-gds $(BUILD)/$(UNIT_LEVEL)/clock_taps.txt
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_all.sh $(PRODUCT)
include handoff.mk
