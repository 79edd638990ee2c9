# ------------------------------------------------------------------------------
# Makefile    synthesis and layout of turtledove_exc through placement
# ------------------------------------------------------------------------------

include tools/tools.mk
include flow/config.mk

BUILD               = build/flow
export SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v
export FLOW_SDC     = constraints/flow.sdc

RTL_SOURCES        ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS         = $(wildcard constraints/*.sdc)

export FLOORPLAN_DB = $(BUILD)/floorplan/$(DESIGN_NAME).odb
export SCAN_DB   = $(BUILD)/scan/$(DESIGN_NAME).odb
export PDN_DB    = $(BUILD)/pdn/$(DESIGN_NAME).odb
export PLACE_DB  = $(BUILD)/place/$(DESIGN_NAME).odb
export PLACE_DEF = $(BUILD)/place/$(DESIGN_NAME).def

SRRC_TAPS           = 49 65 81

.DELETE_ON_ERROR:
.PHONY: all synth synth-units synth-srrc floorplan scan pdn place timing early check clean

all: place timing check

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl flow/config.mk
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_DIR=$(@D) SYNTH_SOURCES="$(RTL_SOURCES)" \
	    $(SYNTHESIS) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)

# Cell counts by unit, from a run that keeps each unit's hierarchy
synth-units:
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_DIR=$(BUILD)/synth_units SYNTH_SOURCES="$(RTL_SOURCES)" \
	    SYNTH_KEEP_MODULES="$(UNITS)" $(SYNTHESIS) > $(BUILD)/synth_units.log 2>&1 \
	    || (tail -20 $(BUILD)/synth_units.log; exit 1)

# srrc_filter alone at each accepted length
synth-srrc:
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
                 flow/checks/floorplan_check.tcl
	$(call run_layout,floorplan)
	$(call check_layout,floorplan,$@)

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl flow/config.mk
	$(call run_layout,scan_swap)

$(PDN_DB): $(SCAN_DB) flow/pdn.tcl
	$(call run_layout,pdn)

$(PLACE_DB) $(PLACE_DEF) &: $(PDN_DB) flow/place.tcl flow/constraints_check.tcl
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
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACE_DEF) --out $(BUILD)/early

check: $(FLOORPLAN_DB) $(PLACE_DB)
	$(call check_layout,floorplan,$(FLOORPLAN_DB))
	$(call check_layout,place,$(PLACE_DB))

clean:
	rm -rf $(BUILD)
