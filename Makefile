# ------------------------------------------------------------------------------
# Makefile    build, layout and test targets of turtledove_exc
# ------------------------------------------------------------------------------

include tools/tools.mk
include flow/config.mk
include flow/compact.mk
include flow/fast.mk
include flow/mem.mk
include flow/mem_units.mk
include flow/backend.mk
include flow/checks.mk
include flow/handoff.mk
include flow/abstract.mk
include flow/current.mk
include flow/glitch.mk
include flow/margins.mk
include flow/eco.mk
include flow/eco2.mk
include flow/reports.mk

BUILD               = $(LEVEL_DIR)
export SYNTH_NETLIST = $(SYNTH_BUILD)/$(DESIGN_NAME).v
export SYNTH_STAGES = $(SYNTH_BUILD)/stages

RTL_SOURCES        ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS         = $(wildcard constraints/*.sdc) $(LEVEL_CONSTRAINTS)

export FLOORPLAN_DB = $(BUILD)/floorplan/$(DESIGN_NAME).odb
export SCAN_DB   = $(BUILD)/scan/$(DESIGN_NAME).odb
export PDN_DB    = $(BUILD)/pdn/$(DESIGN_NAME).odb
export PLACE_DB  = $(BUILD)/place/$(DESIGN_NAME).odb
export PLACE_DEF = $(BUILD)/place/$(DESIGN_NAME).def
export PLACE_NETLIST = $(BUILD)/place/$(DESIGN_NAME).v

SRRC_TAPS           = 49 65 81

.DELETE_ON_ERROR:
.PHONY: all synth synth-units synth-srrc floorplan scan pdn place timing early check clean \
        model unit function eco-function functions equiv ci python-packages

all: python-packages gds views timing check eco-gds eco-views eco2-gds eco2-views compact fast mem

# ------------------------------------------------------------------------------
# Python packages
# ------------------------------------------------------------------------------

# Module and package name of each package that the scripts import beyond the
# standard library. The ECO stage needs the SAT solver, and the abstract's
# scripts the layout database.
PYTHON_PACKAGES     = numpy:numpy pysat:python-sat klayout.db:klayout

python-packages:
	@missing=; \
	for entry in $(PYTHON_PACKAGES); do \
	    python3 -c "import $${entry%%:*}" 2> /dev/null || missing="$$missing $${entry#*:}"; \
	done; \
	if [ -n "$$missing" ]; then \
	    echo "missing Python packages:$$missing"; \
	    echo "install them with: python3 -m pip install$$missing"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl flow/config.mk
	mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_DIR=$(@D) SYNTH_SOURCES="$(RTL_SOURCES)" \
	    $(SYNTHESIS) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)
	! grep -E '$(SYNTH_LOG_FAILURES)' $(@D).log

# Cell counts by unit, from a run that keeps each unit's hierarchy
synth-units:
	mkdir -p $(BUILD)
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_DIR=$(BUILD)/synth_units SYNTH_SOURCES="$(RTL_SOURCES)" \
	    SYNTH_KEEP_MODULES="$(UNITS)" $(SYNTHESIS) > $(BUILD)/synth_units.log 2>&1 \
	    || (tail -20 $(BUILD)/synth_units.log; exit 1)

# srrc_filter alone at each accepted length
synth-srrc:
	mkdir -p $(BUILD)
	for taps in $(SRRC_TAPS); do \
	    SYNTH_TOP=srrc_filter SYNTH_DIR=$(BUILD)/srrc_$$taps SYNTH_SOURCES="$(RTL_SOURCES)" \
	        SYNTH_PARAMETERS="TAPS=$$taps" SYNTH_SDC=constraints/unit.sdc \
	        $(SYNTHESIS) > $(BUILD)/srrc_$$taps.log 2>&1 || (tail -20 $(BUILD)/srrc_$$taps.log; exit 1); \
	done

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

define run_layout
	mkdir -p $(@D)
	STAGE_DIR=$(@D) $(LAYOUT) $(LAYOUT_LOG) $(@D)/$(1).log flow/$(1).tcl
	! grep -E '$(LAYOUT_LOG_FAILURES)' $(@D)/$(1).log
endef

define check_layout
	CHECK_STAGE=$(1) CHECK_DB=$(2) \
	    $(LAYOUT) $(LAYOUT_LOG) $(BUILD)/check_$(1).log flow/checks/floorplan_check.tcl
endef

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/libraries.tcl flow/config.mk $(CONSTRAINTS) \
                 flow/checks/floorplan_check.tcl $(PIN_PLAN)
	$(call run_layout,floorplan)
	$(call check_layout,floorplan,$@)

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl flow/config.mk
	$(call run_layout,scan_swap)

$(PDN_DB): $(SCAN_DB) flow/pdn.tcl
	$(call run_layout,pdn)

$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(PDN_DB) flow/place.tcl flow/constraints_check.tcl
	$(call run_layout,place)
	$(call check_layout,place,$(PLACE_DB))

timing: $(BUILD)/place/timing_func.rpt $(BUILD)/place/timing_shift.rpt

$(BUILD)/place/timing_%.rpt: $(PLACE_DB) flow/report_timing.tcl $(CONSTRAINTS)
	TIMING_MODE=$* STAGE_DIR=$(@D) $(LAYOUT) $(LAYOUT_LOG) $(@D)/timing_$*.log flow/report_timing.tcl
	! grep -E '$(LAYOUT_LOG_FAILURES)' $(@D)/timing_$*.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/early

check: $(FLOORPLAN_DB) $(PLACE_DB)
	$(call check_layout,floorplan,$(FLOORPLAN_DB))
	$(call check_layout,place,$(PLACE_DB))

# ------------------------------------------------------------------------------
# Model and testbenches
# ------------------------------------------------------------------------------

UNIT_DIR            = $(CI_DIR)/unit

KIT_MODELS          = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/verilog/$(sram).v) \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNIT_RUNS           = predistorter adapt_loop frame_buffer halfband halfband_full \
                      srrc_49 srrc_65 srrc_81 srrc_49_full \
                      frame_position_fill frame_position_drain pn_header \
                      fifo_dac fifo_dac_swapped fifo_feedback fifo_feedback_swapped

predistorter_bench      = predistorter_tb
predistorter_args       = +vectors=tests/cases/unit_predistorter
adapt_loop_bench        = adapt_loop_tb
adapt_loop_args         = +vectors=tests/cases/unit_loop
frame_buffer_bench      = frame_buffer_tb
frame_buffer_args       = +vectors=tests/cases/unit_ifft
halfband_bench          = halfband_tb
halfband_args           = +vectors=tests/cases/unit_halfband
halfband_full_bench     = halfband_tb
halfband_full_args      = +vectors=tests/cases/unit_halfband +full_rate +ready_percent=100
srrc_49_bench           = srrc_tb
srrc_49_parameters      = TAPS=49
srrc_49_args            = +vectors=tests/cases/unit_srrc/taps49
srrc_65_bench           = srrc_tb
srrc_65_parameters      = TAPS=65
srrc_65_args            = +vectors=tests/cases/unit_srrc/taps65
srrc_81_bench           = srrc_tb
srrc_81_parameters      = TAPS=81
srrc_81_args            = +vectors=tests/cases/unit_srrc/taps81
srrc_49_full_bench      = srrc_tb
srrc_49_full_parameters = TAPS=49
srrc_49_full_args       = +vectors=tests/cases/unit_srrc/taps49 +full_rate +ready_percent=100
frame_position_fill_bench       = frame_position_counter_tb
frame_position_fill_parameters  = DIGIT4_STEP=11 REVERSED=0
frame_position_drain_bench      = frame_position_counter_tb
frame_position_drain_parameters = DIGIT4_STEP=1 REVERSED=1
pn_header_bench                 = pn_header_tb

fifo_dac_bench                   = async_fifo_tb
fifo_dac_parameters              = WIDTH=30 DEPTH_LOG2=3 WRITE_SYNC_STAGES=2 READ_SYNC_STAGES=3 \
                                   WRITE_PERIOD=9.708 READ_PERIOD=33.068
fifo_dac_args                    = +seed=1
fifo_dac_swapped_bench           = async_fifo_tb
fifo_dac_swapped_parameters      = WIDTH=30 DEPTH_LOG2=3 WRITE_SYNC_STAGES=2 READ_SYNC_STAGES=3 \
                                   WRITE_PERIOD=33.068 READ_PERIOD=9.708
fifo_dac_swapped_args            = +seed=2
fifo_feedback_bench              = async_fifo_tb
fifo_feedback_parameters         = WIDTH=26 DEPTH_LOG2=3 WRITE_SYNC_STAGES=3 READ_SYNC_STAGES=2 \
                                   WRITE_PERIOD=33.068 READ_PERIOD=9.708
fifo_feedback_args               = +seed=3
fifo_feedback_swapped_bench      = async_fifo_tb
fifo_feedback_swapped_parameters = WIDTH=26 DEPTH_LOG2=3 WRITE_SYNC_STAGES=3 READ_SYNC_STAGES=2 \
                                   WRITE_PERIOD=9.708 READ_PERIOD=33.068
fifo_feedback_swapped_args       = +seed=4

# A run passes on a clean exit with its own verdict line, so a bench that
# stops early without an error still fails.
UNIT_VERDICT        = [1-9][0-9]* passed, 0 failed$$|: PASS$$

define unit_run
	if $(call simulate,$($(1)_bench),$($(1)_parameters),$(KIT_MODELS) $(RTL_SOURCES) tb/unit/$($(1)_bench).sv,$($(1)_args)) \
	        > $(UNIT_DIR)/$(1).log 2>&1 && grep -Eq '$(UNIT_VERDICT)' $(UNIT_DIR)/$(1).log; then \
	    printf 'PASS  %-20s %s\n' $(1) "$$(grep -E '$(UNIT_VERDICT)' $(UNIT_DIR)/$(1).log | tail -1)"; \
	else \
	    printf 'FAIL  %-20s %s (%s)\n' $(1) "$$(grep -Ei 'failed$$|fail|fatal|error' $(UNIT_DIR)/$(1).log | head -1)" \
	        $(UNIT_DIR)/$(1).log; failed=1; \
	fi;
endef

model:
	python3 model/test_model.py

unit:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	$(foreach run,$(UNIT_RUNS),$(call unit_run,$(run))) \
	exit $$failed

function: reset-assertion
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/function

eco-function: eco-source
	$(MAKE) --no-print-directory reset-assertion RESET_CHECK_SOURCES="$(ECO_RTL_SOURCES)" CHECKS=$(ECO_CHECKS)
	signoff run signoff/$(DESIGN_NAME)_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_DIR)/eco_function

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_DIR           = $(CI_DIR)/equiv
CLOCK_PORTS         = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
RESET_LEVELS        = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(r["port"] + "=" + str(int(r["active"] == "high")) for r in [d["reset"]] + d.get("more_resets", [])))')

# The chains are stitched by location after placement, so shift mode is held
# off and the scan outputs, tied low in the RTL, are left out of every side.
equiv: $(SYNTH_NETLIST) $(PLACE_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/synthesis $(EQUIV_DIR)/placement
	python3 flow/checks/remove_ports.py $(SYNTH_NETLIST) $(EQUIV_DIR)/synthesis/$(DESIGN_NAME).v scan_out
	python3 flow/checks/remove_ports.py $(PLACE_NETLIST) $(EQUIV_DIR)/placement/$(DESIGN_NAME).v scan_out
	EQUIV_DIR=$(EQUIV_DIR) EQUIV_SOURCES="$(RTL_SOURCES)" EQUIV_STAGES=$(SYNTH_STAGES) \
	    EQUIV_SYNTH_NETLIST=$(EQUIV_DIR)/synthesis/$(DESIGN_NAME).v \
	    EQUIV_NETLIST=$(EQUIV_DIR)/placement/$(DESIGN_NAME).v \
	    EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_RESETS="$(RESET_LEVELS)" EQUIV_HELD="scan_en=0" \
	    EQUIV_REMOVED_PORTS=scan_out EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) $(EQUIVALENCE)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# Steps in the order of the summary
CI_STEPS            = model unit sources place check equiv early compact-place compact-check compact-equiv \
                      compact-early fast-place fast-check fast-equiv fast-early mem-place mem-check \
                      mem-equiv mem-early mem-unit mem-mutants eco-unit eco2-unit function eco-function \
                      eco2-function fast-function mem-function

# Each pair names a step and a step that needs it. A step whose need did not
# pass counts as failed without being run, so a failed placement is never
# tried a second time.
CI_NEEDS            = place:check place:equiv place:early compact-place:compact-check \
                      compact-place:compact-equiv compact-place:compact-early fast-place:fast-check \
                      fast-place:fast-equiv fast-place:fast-early mem-place:mem-check mem-place:mem-equiv \
                      mem-place:mem-early sources:fast-place sources:mem-place sources:eco-unit \
                      sources:eco2-unit sources:eco-function sources:eco2-function sources:fast-function \
                      sources:mem-function

# The revisions' source copies are read by several lanes, so they are made
# once, before the lanes start.
CI_FIRST            = sources
CI_FIRST_THREADS    = 4

.PHONY: sources
sources: eco-source eco2-source fast-source mem-source

# Lanes and their cores. A lane runs its steps one after another, and the
# lanes run side by side on 15 cores together. The function checks are
# almost all of the work and keep their cores busy, so each lane ends in one
# of them, the longest after the shortest steps. The compact derivative
# places from the base's synthesis, so the two share a lane.
CI_LANES            = base fast mem units speed_grade

CI_LANE_base        = place check equiv early compact-place compact-check compact-equiv compact-early \
                      eco-function
CI_LANE_fast        = fast-place fast-check fast-equiv fast-early eco2-function
CI_LANE_mem         = mem-place mem-check mem-equiv mem-early mem-function
CI_LANE_units       = model unit mem-unit mem-mutants eco-unit eco2-unit function
CI_LANE_speed_grade = fast-function

CI_THREADS_base         = 3
CI_THREADS_fast         = 3
CI_THREADS_mem          = 3
CI_THREADS_units        = 3
CI_THREADS_speed_grade  = 3

CI_LOGS             = $(CI_DIR)/logs
CI_RESULTS          = $(CI_DIR)/results

# The function checks of the three revisions, the speed grade and the
# derivative with 2048x64 buffers take most of CI's time, mutants above all,
# so they run side by side, each on THREADS cores.
functions:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory function > $(CI_DIR)/function.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-function > $(CI_DIR)/eco_function.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory eco2-function > $(CI_DIR)/eco2_function.log 2>&1 & eco2=$$!; \
	$(MAKE) --no-print-directory fast-function > $(CI_DIR)/fast_function.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory mem-function > $(CI_DIR)/mem_function.log 2>&1 & mem=$$!; \
	wait $$base; base_status=$$?; \
	wait $$eco; eco_status=$$?; \
	wait $$eco2; eco2_status=$$?; \
	wait $$fast; fast_status=$$?; \
	wait $$mem; mem_status=$$?; \
	for log in function eco_function eco2_function fast_function mem_function; do \
	    grep -E '^(PASS|FAIL|ERROR)|^SIGNOFF' $(CI_DIR)/$$log.log; \
	done; \
	for entry in function:$$base_status eco-function:$$eco_status eco2-function:$$eco2_status \
	             fast-function:$$fast_status mem-function:$$mem_status; do \
	    if [ $${entry#*:} -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	    printf '%-14s %s\n' $${entry%%:*} $$verdict; \
	done; \
	[ $$base_status -eq 0 ] && [ $$eco_status -eq 0 ] && [ $$eco2_status -eq 0 ] && [ $$fast_status -eq 0 ] \
	    && [ $$mem_status -eq 0 ]


# Each step leaves its log in CI_LOGS and its verdict in CI_RESULTS, and a
# step that left no verdict counts as failed. The logs are printed in the
# order of the summary once every lane has ended.
ci:
	$(if $(filter-out $(CI_STEPS),$(CI_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))), \
	    $(error a CI lane names a step missing from CI_STEPS))
	@rm -rf $(CI_LOGS) $(CI_RESULTS); \
	mkdir -p $(CI_LOGS) $(CI_RESULTS); \
	ci_start=$$(date +%s); \
	run_step() { \
	    local step=$$1 threads=$$2 start=$$(date +%s) verdict= pair need seconds; \
	    for pair in $(CI_NEEDS); do \
	        need=$${pair%%:*}; \
	        if [ "$${pair#*:}" = $$step ] && [ "$$(cut -f1 $(CI_RESULTS)/$$need 2> /dev/null)" != PASS ]; then \
	            verdict="FAIL (no $$need)"; \
	        fi; \
	    done; \
	    if [ -z "$$verdict" ]; then \
	        if $(MAKE) --no-print-directory THREADS=$$threads $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	            verdict=PASS; \
	        else \
	            verdict=FAIL; \
	        fi; \
	    fi; \
	    seconds=$$(($$(date +%s) - start)); \
	    printf '%s\t%s\n' "$$verdict" $$seconds > $(CI_RESULTS)/$$step; \
	    printf '%-14s %-20s %5d s on %d cores, from %d s\n' $$step "$$verdict" $$seconds $$threads \
	        $$((start - ci_start)); \
	}; \
	run_lane() { \
	    local threads=$$1 step; \
	    shift; \
	    for step in "$$@"; do run_step $$step $$threads; done; \
	}; \
	for step in $(CI_FIRST); do run_step $$step $(CI_FIRST_THREADS); done; \
	$(foreach lane,$(CI_LANES),run_lane $(CI_THREADS_$(lane)) $(CI_LANE_$(lane)) &) \
	wait; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    cat $(CI_LOGS)/$$step.log 2> /dev/null; \
	done; \
	echo "==== summary"; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    verdict="FAIL (not run)"; seconds=0; \
	    if [ -f $(CI_RESULTS)/$$step ]; then \
	        verdict=$$(cut -f1 $(CI_RESULTS)/$$step); \
	        seconds=$$(cut -f2 $(CI_RESULTS)/$$step); \
	    fi; \
	    printf '%-14s %-20s %6d s\n' $$step "$$verdict" $$seconds; \
	    if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "wall time $$(($$(date +%s) - ci_start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)

# A level's own settings file holds stage settings too, so every layout stage
# of that level depends on it.
$(FLOORPLAN_DB) $(SCAN_DB) $(PDN_DB) $(PLACE_DB) $(SPARE_PLAN) $(STITCH_DB) $(CTS_DB) $(GRT_DB) $(ROUTE_DB): $(LEVEL_SETTINGS)
