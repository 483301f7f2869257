# SOURCES
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

comma := ,
space := $() $()

json_list = $(shell python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))

UNIT_RTL := $(call json_list,design.json,data["files"])
LANE_RTL := $(call json_list,designs/vperm_lane.json,data["files"])
BENCH_FILES := $(call json_list,design.json,data["bench"]["files"])
BENCH_TOP := $(call json_list,design.json,[data["bench"]["top"]])
BENCH_PERIOD_NS := $(call json_list,design.json,[str(data["clocks"][0]["period_ns"])])

LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
           $(LIBERTY_DIR)/fakeregfile_64x64.lib
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := models/fakeregfile_64x64.sv

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl

# $(1) top, $(2) folder, $(3) SDC, $(4) black boxes, $(5) sources. The fault targets synthesize their
# copies of the RTL with it too.
define synthesize
	mkdir -p "$$(readlink -m $(2))"
	gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|SLVT share" $(2)/synth.log
endef

$(BUILD)/vperm_lane/synth/vperm_lane.v: $(SYNTH_SCRIPT) constraints/vperm_lane_func.sdc $(LANE_RTL) designs/vperm_lane.json
	$(call synthesize,vperm_lane,$(@D),constraints/vperm_lane_func.sdc,,$(LANE_RTL))

# The lanes are hardened apart, so the top is built around them as black boxes.
$(BUILD)/vperm/synth/vperm.v: $(SYNTH_SCRIPT) constraints/vperm_func.sdc $(UNIT_RTL) design.json
	$(call synthesize,vperm,$(@D),constraints/vperm_func.sdc,vperm_lane,$(UNIT_RTL))

.PHONY: synth synth-vperm_lane synth-vperm
synth-vperm_lane: $(BUILD)/vperm_lane/synth/vperm_lane.v
synth-vperm: $(BUILD)/vperm/synth/vperm.v
synth: synth-vperm_lane synth-vperm

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below. The RTL ties the scan outputs low and layout stitches them, so they are
# taken off both sides; scan_en is held at 0. $(1) is the netlist, $(2) the check's folder.
define equiv_lane
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top vperm_lane $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(LANE_RTL) > $(2)/ref.log 2>&1
	sed -e '/^module vperm_lane *(/,/);/s/ scan_out,//' -e 's/^\( *\)output \(\[[0-9:]*\]\) scan_out;/\1wire \2 scan_out;/' $(1) > $(2)/in/vperm_lane.v
	cp -r $(BUILD)/vperm_lane/synth/stages $(2)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/vperm_lane.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'vperm_lane'" \
	    "verilog_design2_top: 'vperm_lane'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBERTY),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: 4" \
	    "budget_wall_s: 3600" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(2)/job.yaml
	cd $(2) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep Verdict $(2)/eqcheck.out; exit $$status
endef

EQUIV_DIR = $(shell readlink -m $(BUILD))/vperm_lane/equiv
PLACED_EQUIV_DIR = $(shell readlink -m $(BUILD))/vperm_lane/equiv_placed

$(BUILD)/vperm_lane/equiv/passed: $(BUILD)/vperm_lane/synth/vperm_lane.v $(LANE_RTL)
	$(call equiv_lane,$<,$(EQUIV_DIR))
	touch $@

# The placed netlist carries the scan flops and chains, which the held scan_en turns back into the RTL's flops.
$(BUILD)/vperm_lane/equiv_placed/passed: $(BUILD)/vperm_lane/placed.v $(BUILD)/vperm_lane/synth/vperm_lane.v $(LANE_RTL)
	$(call equiv_lane,$<,$(PLACED_EQUIV_DIR))
	touch $@

.PHONY: equiv-vperm_lane equiv-vperm_lane-placed
equiv-vperm_lane: $(BUILD)/vperm_lane/equiv/passed
equiv-vperm_lane-placed: $(BUILD)/vperm_lane/equiv_placed/passed

# PLACE AND ROUTE
# The stock flow runs on this tool, which takes OpenROAD's commands and variables.
export OPENROAD_EXE := /usr/local/bin/laypnr

# SIMULATION
# 'make sim' runs the bench once for each plusargs entry of design.json, as sign-off does, and
# 'make sim-run PLUSARGS="+test=basic"' runs one.
SIM_DIR ?= $(BUILD)/sim

# Runs are two-state from a random start and end at the first $error, as in sign-off's simulator, which the
# bench relies on. The bench's reseeding from +seed does not reach the simulator's random streams, so each
# run also gets its +seed as the simulator's seed; without it +seed=1 and +seed=2 ran the same stream.
# $(1) plusargs as shell words; sets the shell variable seed, empty without +seed
seed_of = seed=$$(echo " $(1)" | sed -n 's/.* +seed=\([0-9][0-9]*\).*/\1/p')
# SIM_RTL, SIM_BENCH and SIM_DESIGN take another copy of the sources.
SIM_RTL ?= $(UNIT_RTL)
SIM_BENCH ?= $(BENCH_FILES)
SIM_DESIGN ?= design.json
SIMULATE = poppy sim --threads 4 --stop-after-errors 1 --two-state=random:1 $(SIM_RTL) $(MACRO_MODELS) -v $(CELL_MODELS) $(SIM_BENCH) --top $(BENCH_TOP)

.PHONY: sim sim-run
sim:
	mkdir -p "$$(readlink -m $(SIM_DIR))"
	python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))' | { \
	    while read -r plusargs; do \
	        log=$(SIM_DIR)/$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-').log; \
	        $(call seed_of,$$plusargs); \
	        $(SIMULATE) --seed $${seed:-1} $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	        echo "$$plusargs: $$(grep '^BENCH' $$log | tail -1)"; \
	        [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log || failed=1; \
	    done; \
	    [ -z "$$failed" ]; }

sim-run:
	mkdir -p "$$(readlink -m $(SIM_DIR))"
	$(SIMULATE) $(PLUSARGS) +period_ns=$(BENCH_PERIOD_NS)

# One bench run of a mutant's copy of the sources into SIM_LOG, for scripts/serial_mutants.py. Assertions
# are dropped, as in sign-off's draw, so that the bench alone judges the mutant. Each run takes one thread,
# because the script runs four at once.
.PHONY: sim-mutant
sim-mutant:
	$(call seed_of,$(PLUSARGS)); \
	timeout 900 poppy sim --threads 1 --seed $${seed:-1} --no-assert --stop-after-errors 1 --two-state=random:1 \
	    $(SIM_RTL) $(MACRO_MODELS) -v $(CELL_MODELS) $(SIM_BENCH) --top $(BENCH_TOP) $(PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(SIM_LOG) 2>&1

# SOURCE SLICE RUNS
# One bench run with the slice monitor bound in, for 'make check-slices'. Assertions are dropped, as
# in sign-off's mutant draw, so that the top's own slice assertion can not stand in for the monitor.
# It takes the simulator's seed from +seed as make sim does.
# $(1) plusargs, $(2) log, both as shell words
define slice_run
$(call seed_of,$(1)); \
timeout 900 poppy sim --threads 4 --seed $${seed:-1} --no-assert --stop-after-errors 1 --two-state=random:1 \
    $(SLICE_RTL) $(MACRO_MODELS) -v $(CELL_MODELS) $(SLICE_BENCH) $(SLICE_MONITOR) --top $(BENCH_TOP) $(1) > $(2) 2>&1
endef

# SRAM DUTY RUNS
# One bench run with the duty monitor bound into every SRAM wrapper, for 'make sram-duty'. It runs as
# make sim does, assertions on, and takes the simulator's seed from +seed.
# $(1) source files, $(2) plusargs, $(3) log, all as shell words
define duty_run
$(call seed_of,$(2)); \
timeout 900 poppy sim --threads 4 --seed $${seed:-1} --stop-after-errors 1 --two-state=random:1 \
    $(1) $(MACRO_MODELS) -v $(CELL_MODELS) $(DUTY_MONITOR) --top $(BENCH_TOP) $(2) > $(3) 2>&1
endef

# OWN SIMULATION CHECKS
# Scan shift through every chain of the placed or the routed netlists (SCAN_STAGE, set in the
# Makefile), and the four-state reset check of the unit's RTL and the lane's placed netlist.
# Netlists run from X with the kit's cell models and no timing.
# A run passes only if it exits 0 and its last verdict line counts no failure.
CHECK_DIR = $(BUILD)/checks
CHECK_MODELS = $(CHECK_DIR)/cells/models.txt
SCAN_STAGE ?= placed
SCAN_LANE_NETLIST ?= $(BUILD)/$(LANE_LEVEL)/$(SCAN_STAGE).v
SCAN_UNIT_NETLIST ?= $(BUILD)/$(UNIT_LEVEL)/$(SCAN_STAGE).v
FOUR_STATE_RTL ?= $(UNIT_RTL)
FOUR_STATE_LANE_NETLIST ?= $(BUILD)/$(LANE_LEVEL)/placed.v

CHECK_SIM = timeout 900 poppy sim --threads 4 --seed 1
NETLIST_SIM = $(CHECK_SIM) -nospecify $(MACRO_MODELS) $$(sed 's/^/-v /' $(CHECK_MODELS))

# $(1) verdict word, $(2) log
define verdict
line=$$(grep -E '^$(1): [0-9]+ [a-z]+ passed, [0-9]+ failed' $(2) | tail -1); \
echo "$${line:-$(1): no verdict, see $(2)}"; \
[ $$status -eq 0 ] && echo "$$line" | grep -Eq ': [1-9][0-9]* [a-z]+ passed, 0 failed'
endef

.PHONY: check-scan check-scan-vperm_lane check-scan-vperm check-four-state check-four-state-vperm check-four-state-vperm_lane
check-scan: check-scan-vperm_lane check-scan-vperm
check-four-state: check-four-state-vperm check-four-state-vperm_lane

check-scan-vperm_lane: $(SCAN_LANE_NETLIST) $(BUILD)/$(LANE_LEVEL)/scan_chains_$(SCAN_STAGE).sv $(CHECK_MODELS) tests/scan_shift_tb.sv $(MACRO_MODELS)
	mkdir -p "$$(readlink -m $(CHECK_DIR))"
	$(NETLIST_SIM) $(BUILD)/$(LANE_LEVEL)/scan_chains_$(SCAN_STAGE).sv tests/scan_shift_tb.sv $(SCAN_LANE_NETLIST) \
	    --top scan_shift_tb > $(CHECK_DIR)/scan_$(LANE_LEVEL)_$(SCAN_STAGE).log 2>&1; status=$$?; \
	$(call verdict,scan shift,$(CHECK_DIR)/scan_$(LANE_LEVEL)_$(SCAN_STAGE).log)

# The lanes are hard macros at the top, so their placed netlist is read beside the top's and every
# chain of the unit is shifted end to end.
check-scan-vperm: $(SCAN_UNIT_NETLIST) $(SCAN_LANE_NETLIST) $(BUILD)/$(UNIT_LEVEL)/scan_chains_$(SCAN_STAGE).sv $(CHECK_MODELS) tests/scan_shift_tb.sv $(MACRO_MODELS)
	mkdir -p "$$(readlink -m $(CHECK_DIR))"
	$(NETLIST_SIM) +define+SCAN_UNIT $(BUILD)/$(UNIT_LEVEL)/scan_chains_$(SCAN_STAGE).sv tests/scan_shift_tb.sv $(SCAN_UNIT_NETLIST) $(SCAN_LANE_NETLIST) \
	    --top scan_shift_tb > $(CHECK_DIR)/scan_$(UNIT_LEVEL)_$(SCAN_STAGE).log 2>&1; status=$$?; \
	$(call verdict,scan shift,$(CHECK_DIR)/scan_$(UNIT_LEVEL)_$(SCAN_STAGE).log)

check-four-state-vperm: $(FOUR_STATE_RTL) $(MACRO_MODELS) tests/four_state_tb.sv
	mkdir -p "$$(readlink -m $(CHECK_DIR))"
	$(CHECK_SIM) +define+FOUR_STATE_UNIT tests/four_state_tb.sv $(FOUR_STATE_RTL) $(MACRO_MODELS) -v $(CELL_MODELS) \
	    --top four_state_tb > $(CHECK_DIR)/four_state_vperm.log 2>&1; status=$$?; \
	$(call verdict,four-state reset,$(CHECK_DIR)/four_state_vperm.log)

check-four-state-vperm_lane: $(FOUR_STATE_LANE_NETLIST) $(CHECK_MODELS) $(MACRO_MODELS) tests/four_state_tb.sv
	mkdir -p "$$(readlink -m $(CHECK_DIR))"
	$(NETLIST_SIM) tests/four_state_tb.sv $(FOUR_STATE_LANE_NETLIST) \
	    --top four_state_tb > $(CHECK_DIR)/four_state_$(LANE_LEVEL).log 2>&1; status=$$?; \
	$(call verdict,four-state reset,$(CHECK_DIR)/four_state_$(LANE_LEVEL).log)

# SERIAL CAPTURE
# Two copies of the unit's RTL in four states, one with its SERIAL write inputs disturbed between
# axi_clk edges. SERIAL_CAPTURE_RTL takes another copy of the RTL.
SERIAL_CAPTURE_RTL ?= $(UNIT_RTL)
SERIAL_CAPTURE_LOG ?= $(CHECK_DIR)/serial_capture.log

.PHONY: check-serial-capture
check-serial-capture: $(SERIAL_CAPTURE_RTL) $(MACRO_MODELS) tests/serial_capture_tb.sv
	mkdir -p "$$(readlink -m $(dir $(SERIAL_CAPTURE_LOG)))"
	$(CHECK_SIM) tests/serial_capture_tb.sv $(SERIAL_CAPTURE_RTL) $(MACRO_MODELS) -v $(CELL_MODELS) \
	    --top serial_capture_tb > $(SERIAL_CAPTURE_LOG) 2>&1; status=$$?; \
	$(call verdict,serial capture,$(SERIAL_CAPTURE_LOG))

# READ TURNS
# The lane's read engine alone against fixed turns of every period and phase from 2 to 256.
READ_TURNS_RTL ?= rtl/vperm_lane_read.sv
READ_TURNS_LOG ?= $(CHECK_DIR)/read_turns.log

.PHONY: check-read-turns
check-read-turns: $(READ_TURNS_RTL) tests/read_turns_tb.sv
	mkdir -p "$$(readlink -m $(dir $(READ_TURNS_LOG)))"
	$(CHECK_SIM) tests/read_turns_tb.sv $(READ_TURNS_RTL) --top read_turns_tb > $(READ_TURNS_LOG) 2>&1; status=$$?; \
	$(call verdict,read turns,$(READ_TURNS_LOG))

# SRAM TEST MODE RUNS
# The test-mode bench on the unit's RTL or a copy of it, for 'make check-sram-test-mode', in four states as
# the other own checks run. Assertions are dropped, because a force on an SRAM wrapper's pin holds the
# lane's own enable net, which its queue assertions read. The seed goes to the simulator and to the
# bench's +seed, from which the bench reseeds its process.
# $(1) source files, $(2) seed, $(3) log, all as shell words
define sram_test_run
timeout 900 poppy sim --threads 4 --seed $(2) --no-assert $(SRAM_TEST_BENCH) $(1) $(MACRO_MODELS) -v $(CELL_MODELS) \
    --top sram_test_mode_tb +seed=$(2) > $(3) 2>&1
endef

# The same bench on the netlists of both levels, for 'make check-sram-test-mode-netlist', from X with the
# kit's cell models and no timing, as the scan check runs them.
# $(1) the bench module of scripts/sram_test_nets.py and the netlists, $(2) seed, $(3) log
define sram_test_netlist_run
timeout 900 poppy sim --threads 4 --seed $(2) -nospecify +define+SRAM_TEST_NETLIST $(SRAM_TEST_BENCH) $(1) $(MACRO_MODELS) \
    $$(sed 's/^/-v /' $(CHECK_MODELS)) --top sram_test_mode_tb +seed=$(2) > $(3) 2>&1
endef
