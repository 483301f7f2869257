# HAND-OFF VIEWS
# The Makefile passes 'handoff' and 'handoff-check' on to a make of this file alone, which holds no
# rule for a layout stage. Sources that look newer than the layouts (as after a checkout) then start
# no synthesis or placement, even under 'make -n', and a missing final file stops the build.
HANDOFF_DIR ?= $(PRODUCT_DIR)/handoff

ifndef HANDOFF_VIEWS

# Section of the integration notes that holds each product's table of lane port budgets: both
# products' lanes take the same budgets
BUDGET_SECTION_vperm = Lane port budgets
BUDGET_SECTION_vperm_wide = Lane port budgets

.PHONY: handoff handoff-check
handoff handoff-check:
	$(MAKE) --no-print-directory -f handoff.mk HANDOFF_VIEWS=1 BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) \
	  FLOW_HOME=$(FLOW_HOME) FLAT_DIR=$(FLAT_DIR) FLAT_LEF="$(FLAT_LEF)" LIBERTY="$(LIBERTY)" \
	  TOP_RESULTS=$(RELEASE_RESULTS) TOP_SDC="$(RELEASE_SDC)" TOP_ECO_REPORT=$(RELEASE_ECO_REPORT) \
	  LANE_RESULTS=$(LANE_RESULTS_DIR) TAP_DIR=$(BUILD)/$(UNIT_LEVEL) \
	  LANE_EXTRA_SDC="$(filter-out $(LANE_SDC),$(FUNC_SDC_INPUTS_$(LANE_LEVEL)))" \
	  BUDGET_SECTION="$(BUDGET_SECTION_$(PRODUCT))" $@

# COMMITTED VIEWS
# views/ holds copies of the unit's text views for integrators, those of the wide-pitch product in
# views/vperm_wide, and sign-off's rebuilt check holds them equal to the ones just built. Refresh them
# with make views once the layout runs are recorded.
COMMITTED_VIEWS = vperm.lef vperm_slow.lib vperm_typical.lib vperm_fast.lib spares_vperm.rst spares_vperm_lane.rst
VIEWS_DIR_vperm = views
VIEWS_DIR_vperm_wide = views/vperm_wide

.PHONY: views
views: handoff
	mkdir -p $(VIEWS_DIR_$(PRODUCT))
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR_$(PRODUCT))/

else

BUILD ?= build
FLAT_DIR ?= $(BUILD)/flat
OPENROAD_EXE ?= openroad
PYTHON_EXE ?= python3
HANDOFF_THREADS ?= 4
HANDOFF_UNANNOTATED_LIMIT ?= 50
HANDOFF_WORK = $(HANDOFF_DIR)/work

$(if $(LIBERTY),,$(error LIBERTY is empty: run 'make handoff' from the Makefile))
$(if $(FLAT_LEF),,$(error FLAT_LEF is empty: run 'make handoff' from the Makefile))

# The released top, its own constraints after the unit's, and the report of the ECO stage that made
# it, if one did
TOP_RESULTS ?= $(BUILD)/vperm/flow/results/asap7/vperm/base
TOP_SDC ?=
TOP_ECO_REPORT ?=
LANE_RESULTS ?= $(BUILD)/vperm_lane/flow/results/asap7/vperm_lane/base
TAP_DIR ?= $(BUILD)/vperm
FLAT_RUNS = func_slow func_fast shift_slow shift_fast
CORNERS = slow typical fast

# Liberty of the cells at each corner. The SRAM has one view, which every corner reads.
HANDOFF_LIBERTY_slow = $(LIBERTY)
HANDOFF_LIBERTY_typical = $(subst _SS_,_TT_,$(LIBERTY))
HANDOFF_LIBERTY_fast = $(subst _SS_,_FF_,$(LIBERTY))

.PHONY: handoff handoff-check
handoff: $(HANDOFF_DIR)/manifest.csv
	$(READBACK)

# LAYOUTS
# Checksums of every layout file that the views come from, taken before the views are made. The
# manifest takes them again and fails if a level was replaced meanwhile.
LAYOUT_FILES = $(addprefix $(TOP_RESULTS)/6_final.,def odb gds v spef) \
  $(addprefix $(LANE_RESULTS)/,6_final.def 6_final.v 6_final.spef vperm_lane.lef $(CORNERS:%=vperm_lane_%.lib)) \
  $(TAP_DIR)/clock_taps_slow.txt $(TAP_DIR)/clock_taps_fast.txt \
  $(FLAT_DIR)/inputs/vperm/6_final.def $(FLAT_DIR)/inputs/vperm_lane/6_final.def \
  $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.txt $(FLAT_DIR)/$(run)/paths.txt)

$(HANDOFF_WORK)/layouts.txt: $(LAYOUT_FILES)
	mkdir -p $(@D)
	sha1sum $^ > $@.new
	mv $@.new $@

# COPIES
# destination:source:origin, where origin is the layout a file comes from (top, lane, unit for
# both) or the repository.
HANDOFF_COPIES = \
  vperm.gds:$(TOP_RESULTS)/6_final.gds:unit \
  netlist/vperm.v:$(TOP_RESULTS)/6_final.v:top \
  netlist/vperm_lane.v:$(LANE_RESULTS)/6_final.v:lane \
  spef/vperm.spef:$(TOP_RESULTS)/6_final.spef:top \
  spef/vperm_lane.spef:$(LANE_RESULTS)/6_final.spef:lane \
  sdc/vperm_func.sdc:constraints/vperm_func.sdc:repository \
  sdc/vperm_shift.sdc:constraints/vperm_shift.sdc:repository \
  $(foreach sdc,$(TOP_SDC),sdc/$(notdir $(sdc)):$(sdc):repository) \
  lane/vperm_lane_func.sdc:constraints/vperm_lane_func.sdc:repository \
  lane/vperm_lane_shift.sdc:constraints/vperm_lane_shift.sdc:repository \
  $(foreach sdc,$(LANE_EXTRA_SDC),lane/$(notdir $(sdc)):$(sdc):repository) \
  lane/vperm_lane.lef:$(LANE_RESULTS)/vperm_lane.lef:lane \
  $(foreach corner,$(CORNERS),lane/vperm_lane_$(corner).lib:$(LANE_RESULTS)/vperm_lane_$(corner).lib:lane) \
  $(foreach script,clock_tree clock_balance tap_procs,htree/$(script).tcl:flow/vperm/$(script).tcl:repository) \
  $(foreach corner,slow fast,htree/clock_taps_$(corner).txt:$(TAP_DIR)/clock_taps_$(corner).txt:top) \
  $(foreach run,$(FLAT_RUNS),$(foreach report,summary paths,flat/$(run)/$(report).txt:$(FLAT_DIR)/$(run)/$(report).txt:unit))

define handoff_copy
$(HANDOFF_DIR)/$(1): $(2) | $(HANDOFF_WORK)/layouts.txt
	mkdir -p $$(@D)
	cp $$< $$@
endef

copy_field = $(word $(2),$(subst :, ,$(1)))
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call copy_field,$(copy),1),$(call copy_field,$(copy),2))))
COPIED_VIEWS = $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(call copy_field,$(copy),1))

# VIEW HEADERS
# The text views that views/ holds begin with their generator and the layout runs they come from,
# which the route records name by the final DEF's sha1. The header is written here, because
# sign-off's rebuilt check compares a LEF with its committed copy as text.
VIEW_HEADER = python3 scripts/view_header.py --layouts $(HANDOFF_WORK)/layouts.txt --records runs
VIEW_HEADER_INPUTS = $(HANDOFF_WORK)/layouts.txt $(wildcard runs/route_*.rst) scripts/view_header.py scripts/handoff_manifest.py

# UNIT LEF
# The router's abstract of the routed top, with the supply ports added on M8.
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/straps.txt &: $(TOP_RESULTS)/6_final.odb flow/handoff/abstract.tcl | $(HANDOFF_WORK)/layouts.txt
	HANDOFF_ODB=$< HANDOFF_ABSTRACT=$(HANDOFF_WORK)/abstract.lef HANDOFF_STRAPS=$(HANDOFF_WORK)/straps.txt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { rm -f $(HANDOFF_WORK)/abstract.lef; tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_WORK)/vperm.lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/straps.txt $(TOP_RESULTS)/6_final.def \
  scripts/handoff_lef.py scripts/def_lines.py
	python3 scripts/handoff_lef.py --abstract $< --straps $(HANDOFF_WORK)/straps.txt --def $(TOP_RESULTS)/6_final.def --out $@

$(HANDOFF_DIR)/vperm.lef: $(HANDOFF_WORK)/vperm.lef $(VIEW_HEADER_INPUTS)
	$(VIEW_HEADER) --style lef --title "Unit LEF of vperm" --top $(TOP_RESULTS)/6_final.def \
	  --generator "make handoff with flow/handoff/abstract.tcl and scripts/handoff_lef.py" $< $@

# UNIT LIBERTY
# Both levels timed as one netlist with their own parasitics, one corner a session.
MODEL_INPUTS = $(addprefix $(HANDOFF_DIR)/,netlist/vperm.v netlist/vperm_lane.v spef/vperm.spef spef/vperm_lane.spef) \
  $(HANDOFF_WORK)/model_func.sdc flow/handoff/unit_model.tcl flow/annotation_procs.tcl

# The unit's functional constraints with the released top's own after them
$(HANDOFF_WORK)/model_func.sdc: constraints/vperm_func.sdc $(TOP_SDC) | $(HANDOFF_WORK)/layouts.txt
	cat $^ > $@

define unit_model
$(HANDOFF_WORK)/vperm_$(1).lib: $(MODEL_INPUTS)
	HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_MODEL=$$@ \
	  HANDOFF_LEF="$(FLAT_LEF)" HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(1))" HANDOFF_SDC=$(HANDOFF_WORK)/model_func.sdc \
	  HANDOFF_UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED_LIMIT) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/unit_model.tcl > $(HANDOFF_WORK)/unit_model_$(1).log 2>&1 \
	  || { rm -f $$@; tail -5 $(HANDOFF_WORK)/unit_model_$(1).log; exit 1; }

$(HANDOFF_DIR)/vperm_$(1).lib: $(HANDOFF_WORK)/vperm_$(1).lib $(VIEW_HEADER_INPUTS)
	$(VIEW_HEADER) --style liberty --title "Timing model of vperm at the $(1) corner" \
	  --top $(TOP_RESULTS)/6_final.def --lane $(LANE_RESULTS)/6_final.def \
	  --generator "make handoff with flow/handoff/unit_model.tcl" $$< $$@
endef

$(foreach corner,$(CORNERS),$(eval $(call unit_model,$(corner))))

# SPARE TABLES
# Every spare cell of each level, the lane's also at its four places in the unit, as CSV and as the
# tables of the integration notes
$(HANDOFF_WORK)/spares_vperm.rst $(HANDOFF_DIR)/spares_vperm.csv &: $(TOP_RESULTS)/6_final.def scripts/spares.py \
  flow/spare_groups.txt $(TOP_ECO_REPORT) | $(HANDOFF_WORK)/layouts.txt
	python3 scripts/spares.py table $< --csv $(HANDOFF_DIR)/spares_vperm.csv --rst $(HANDOFF_WORK)/spares_vperm.rst \
	  $(if $(TOP_ECO_REPORT),--used $(TOP_ECO_REPORT))

$(HANDOFF_WORK)/spares_vperm_lane.rst $(HANDOFF_DIR)/spares_vperm_lane.csv &: $(LANE_RESULTS)/6_final.def \
  $(TOP_RESULTS)/6_final.def scripts/spares.py flow/spare_groups.txt | $(HANDOFF_WORK)/layouts.txt
	python3 scripts/spares.py table $< --unit-def $(TOP_RESULTS)/6_final.def --csv $(HANDOFF_DIR)/spares_vperm_lane.csv \
	  --rst $(HANDOFF_WORK)/spares_vperm_lane.rst

$(HANDOFF_DIR)/spares_vperm.rst: $(HANDOFF_WORK)/spares_vperm.rst $(VIEW_HEADER_INPUTS)
	$(VIEW_HEADER) --style rst --title "Spare cells of vperm" --top $(TOP_RESULTS)/6_final.def \
	  --generator "make handoff with scripts/spares.py" $< $@

$(HANDOFF_DIR)/spares_vperm_lane.rst: $(HANDOFF_WORK)/spares_vperm_lane.rst $(VIEW_HEADER_INPUTS)
	$(VIEW_HEADER) --style rst --title "Spare cells of vperm_lane" --top $(TOP_RESULTS)/6_final.def \
	  --lane $(LANE_RESULTS)/6_final.def --generator "make handoff with scripts/spares.py" $< $@

# LANE BUDGETS
# A product's own lane constraints are read after the lane's and replace its delays port by port,
# as the lane's flow reads them, so the table is held against the merged delays.
BUDGET_SECTION ?= Lane port budgets
LANE_FUNC_SDC = $(strip constraints/vperm_lane_func.sdc $(LANE_EXTRA_SDC))

$(HANDOFF_DIR)/lane/budgets.csv: doc/integration.rst $(LANE_FUNC_SDC) constraints/vperm_lane_shift.sdc scripts/handoff_budgets.py
	mkdir -p $(@D)
	python3 scripts/handoff_budgets.py --doc doc/integration.rst --section "$(BUDGET_SECTION)" \
	  --func $(LANE_FUNC_SDC) --shift constraints/vperm_lane_shift.sdc --out $@

# MANIFEST
SPARE_VIEWS = $(foreach level,vperm vperm_lane,$(HANDOFF_DIR)/spares_$(level).csv $(HANDOFF_DIR)/spares_$(level).rst)
BUILT_VIEWS = $(HANDOFF_DIR)/vperm.lef $(CORNERS:%=$(HANDOFF_DIR)/vperm_%.lib) $(HANDOFF_DIR)/lane/budgets.csv $(SPARE_VIEWS)

$(HANDOFF_DIR)/manifest.csv: $(COPIED_VIEWS) $(BUILT_VIEWS) $(HANDOFF_WORK)/layouts.txt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	  --top $(TOP_RESULTS) --lane $(LANE_RESULTS) --flat $(FLAT_DIR) --taps $(TAP_DIR) \
	  $(addprefix --copy ,$(HANDOFF_COPIES)) --view vperm.lef:top $(CORNERS:%=--view vperm_%.lib:unit) \
	  --view lane/budgets.csv:repository --view spares_vperm.csv:top --view spares_vperm.rst:top \
	  --view spares_vperm_lane.csv:unit --view spares_vperm_lane.rst:unit

# READ-BACK
# Every view is read once more in fresh sessions. A read that fails or a count off its expected
# value fails the target, and readback.txt records what was and was not read.
READBACK = python3 scripts/handoff_readback.py --dir $(HANDOFF_DIR) --router $(OPENROAD_EXE) --python $(PYTHON_EXE) \
  --threads $(HANDOFF_THREADS) --lef "$(FLAT_LEF)" --liberty "$(LIBERTY)" \
  --lane-func $(notdir $(LANE_FUNC_SDC)) --layouts $(TOP_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.def

handoff-check:
	$(READBACK)

endif
