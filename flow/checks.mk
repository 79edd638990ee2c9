# ------------------------------------------------------------------------------
# checks.mk    the project's own checks beside sign-off
# ------------------------------------------------------------------------------

# This file is read ahead of the Makefile's own variables, so it names the
# stage paths in full. Each check runs afresh on the latest stage that exists
# and fails when there is none.

CHECKS              = $(CHECKS_DIR)
FLOW_STAGES         = $(LEVEL_DIR)

LATEST_NETLIST     ?= $(firstword $(wildcard $(foreach stage,final route cts stitch,$(FLOW_STAGES)/$(stage)/$(DESIGN_NAME).v)))
SYNTH_NETLIST_FILE  = $(SYNTH_BUILD)/$(DESIGN_NAME).v

# The level's sign-off run, whose power and IR figures some checks read
SIGNOFF_RUN        ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

CELL_MODELS         = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/verilog/$(sram).v)

.PHONY: own-checks scan-shift xcheck reset-assertion reset-assertion-faults clock-check reset-race \
        reset-race-faults utilization feed-check lef-pins spare-check view-checks current-check glitch-power

own-checks: utilization scan-shift xcheck reset-assertion clock-check reset-race feed-check lef-pins spare-check view-checks \
            current-check glitch-power

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_NETLIST       ?= $(LATEST_NETLIST)
SCAN_CHAIN_FILE    ?= $(wildcard $(FLOW_STAGES)/stitch/chains.txt)

scan-shift:
	@test -n "$(SCAN_NETLIST)" || (echo "scan-shift: no stitched netlist yet"; exit 1)
	mkdir -p $(CHECKS)/scan
	python3 flow/checks/scan_chains.py --netlist $(SCAN_NETLIST) --liberty $(SLOW_LIB) \
	    --plan "$(SCAN_CHAINS)" $(if $(SCAN_CHAIN_FILE),--chain-file $(SCAN_CHAIN_FILE)) \
	    --package $(CHECKS)/scan/scan_chains.sv > $(CHECKS)/scan/chains.log 2>&1 \
	    || (cat $(CHECKS)/scan/chains.log; exit 1)
	cat $(CHECKS)/scan/chains.log
	$(call simulate,scan_shift_tb,,$(CHECKS)/scan/scan_chains.sv tb/checks/scan_shift_tb.sv \
	    $(SCAN_NETLIST) $(CELL_MODELS),) > $(CHECKS)/scan/shift.log 2>&1 \
	    || (tail -30 $(CHECKS)/scan/shift.log; exit 1)
	grep -A12 '^chain  clock' $(CHECKS)/scan/shift.log
	grep -q 'scan shift passed' $(CHECKS)/scan/shift.log

# ------------------------------------------------------------------------------
# Reset X check
# ------------------------------------------------------------------------------

XCHECK_NETLISTS    ?= $(SYNTH_NETLIST_FILE) $(LATEST_NETLIST)

xcheck:
	mkdir -p $(CHECKS)/xcheck
	@failed=0; \
	for netlist in $(XCHECK_NETLISTS); do \
	    log=$(CHECKS)/xcheck/$$(basename $$(dirname $$netlist)).log; \
	    echo "$$netlist"; \
	    if test -f $$netlist && $(call simulate,reset_x_tb,,tb/checks/reset_x_tb.sv $$netlist $(CELL_MODELS),) \
	        > $$log 2>&1 && grep -q 'reset X check passed' $$log; then \
	        grep 'samples' $$log; \
	    else \
	        tail -20 $$log 2>/dev/null || echo "no netlist"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Reset assertion
# ------------------------------------------------------------------------------

# A reset's asynchronous assertion may reach only the registers that it
# clears, registers and clock gates that no reset defines, and the first
# stages listed here. The check reads the level's RTL with scan held off.
RESET_CHECK_SOURCES ?= $(RTL_SOURCES)
RESET_CHECK_DIR     ?= $(CHECKS)/reset
RESET_PORTS          = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                           print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", [])))')
RESET_FIRST_STAGES   = u_converter_port.u_conv_reset_sync.stage1 \
                       u_converter_port.u_dac_fifo.g_pointer_sync*.u_read_gray_sync.stage1 \
                       u_converter_port.u_feedback_fifo.g_pointer_sync*.u_write_gray_sync.stage1 \
                       u_converter_port.u_underrun_sync.stage1

# $(call reset_design,SOURCES,FOLDER) writes the flat design as FOLDER/design.json
define reset_design
	mkdir -p $(2)
	yosys -q -l $(2)/yosys.log -p 'read_liberty -lib $(SLOW_LIB) $(MACRO_SLOW_LIBS); \
	    read_slang $(1) --top $(DESIGN_NAME) --blackboxed-module clock_gate; \
	    hierarchy -top $(DESIGN_NAME); proc; flatten; opt_clean; write_json $(2)/design.json' > /dev/null \
	    || (tail -20 $(2)/yosys.log; exit 1)
endef

RESET_CHECK_FLAGS    = --top $(DESIGN_NAME) --reset $(RESET_PORTS) --hold scan_mode=0 scan_en=0 \
                       --clock-gate clock_gate --first-stage $(foreach stage,$(RESET_FIRST_STAGES),'$(stage)')

reset-assertion:
	$(call reset_design,$(RESET_CHECK_SOURCES),$(RESET_CHECK_DIR))
	python3 flow/checks/reset_assertion.py $(RESET_CHECK_DIR)/design.json $(RESET_CHECK_FLAGS)

# The check must fail on copies of the base RTL with the core side's port
# reset fed by the raw conv_rst_n, and with the FIFO words reset by their
# write side.
RESET_FAULTS         = $(RESET_CHECK_DIR)/faults

reset-assertion-faults:
	rm -rf $(RESET_FAULTS)
	mkdir -p $(RESET_FAULTS)/raw $(RESET_FAULTS)/words
	cp -r rtl $(RESET_FAULTS)/raw/
	cp -r rtl $(RESET_FAULTS)/words/
	sed -i 's/(core_side_rst_in_n)/(core_rst_n \& conv_rst_n)/' $(RESET_FAULTS)/raw/rtl/converter_port.sv
	sed -i "s/always_ff @(posedge slot_clk) begin/always_ff @(posedge slot_clk or negedge write_rst_n) \
	    if (!write_rst_n) word <= '0; else begin/" $(RESET_FAULTS)/words/rtl/async_fifo.sv
	$(call reset_design,$(addprefix $(RESET_FAULTS)/raw/,$(RTL_SOURCES)),$(RESET_FAULTS)/raw)
	$(call reset_design,$(addprefix $(RESET_FAULTS)/words/,$(RTL_SOURCES)),$(RESET_FAULTS)/words)
	@if python3 flow/checks/reset_assertion.py $(RESET_FAULTS)/raw/design.json $(RESET_CHECK_FLAGS) \
	        > $(RESET_FAULTS)/raw/check.log 2>&1; then \
	    echo "reset-assertion-faults: the raw converter reset into the core side passed"; exit 1; fi; \
	grep -q 'u_predistorter.head_valid' $(RESET_FAULTS)/raw/check.log \
	    || { cat $(RESET_FAULTS)/raw/check.log; echo "reset-assertion-faults: the raw reset failed elsewhere"; exit 1; }; \
	if python3 flow/checks/reset_assertion.py $(RESET_FAULTS)/words/design.json \
	        $(RESET_CHECK_FLAGS) > $(RESET_FAULTS)/words/check.log 2>&1; then \
	    echo "reset-assertion-faults: the FIFO words reset by their write side passed"; exit 1; fi; \
	grep -q 'u_adapt_engine.fb_wdata' $(RESET_FAULTS)/words/check.log \
	    || { cat $(RESET_FAULTS)/words/check.log; echo "reset-assertion-faults: the word reset failed elsewhere"; exit 1; }; \
	echo "reset-assertion-faults: raw reset, $$(grep -c '^  ' $(RESET_FAULTS)/raw/check.log) sinks listed;" \
	    "word reset, $$(grep -c '^  ' $(RESET_FAULTS)/words/check.log) sinks listed; both fail as they must"

# ------------------------------------------------------------------------------
# Clock insertion delay and skew
# ------------------------------------------------------------------------------

# Limits over every core_clk sink at the slow corner
export CLOCK_INSERTION_LIMIT = 2.7
export CLOCK_SKEW_LIMIT      = 0.6

CLOCK_DB           ?= $(firstword $(wildcard $(foreach stage,route cts,$(FLOW_STAGES)/$(stage)/$(DESIGN_NAME).odb)))

clock-check:
	@test -n "$(CLOCK_DB)" || (echo "clock-check: no clock-tree database yet"; exit 1)
	mkdir -p $(CHECKS)/clock
	CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(CHECKS)/clock/clock_check.spef \
	    $(LAYOUT) $(LAYOUT_LOG) $(CHECKS)/clock/clock.log flow/checks/clock_check.tcl > /dev/null \
	    || (grep -v INFO $(CHECKS)/clock/clock.log | tail -30; exit 1)
	sed -n '/^database/,$$p' $(CHECKS)/clock/clock.log

# ------------------------------------------------------------------------------
# Converter reset against the pointers it clears
# ------------------------------------------------------------------------------

# The clock check's extraction serves both corners, so this check follows it
RACE_FAULT_LOAD    ?= 1.0

reset-race: clock-check
	mkdir -p $(CHECKS)/race
	RACE_DB=$(CLOCK_DB) RACE_SPEF=$(CHECKS)/clock/clock_check.spef \
	    $(LAYOUT) $(LAYOUT_LOG) $(CHECKS)/race/race.log flow/checks/reset_race.tcl > /dev/null \
	    || (grep -v INFO $(CHECKS)/race/race.log | tail -30; exit 1)
	sed -n '/^corner/,$$p' $(CHECKS)/race/race.log
	grep -q '^reset race check passed' $(CHECKS)/race/race.log

# A heavy load on the held reset's net must make the check fail
reset-race-faults: clock-check
	mkdir -p $(CHECKS)/race
	RACE_DB=$(CLOCK_DB) RACE_SPEF=$(CHECKS)/clock/clock_check.spef RACE_EXTRA_LOAD=$(RACE_FAULT_LOAD) \
	    $(LAYOUT) $(LAYOUT_LOG) $(CHECKS)/race/race_fault.log flow/checks/reset_race.tcl > /dev/null \
	    || (grep -v INFO $(CHECKS)/race/race_fault.log | tail -30; exit 1)
	sed -n '/^extra load/,$$p' $(CHECKS)/race/race_fault.log
	grep -q '^reset race check FAIL' $(CHECKS)/race/race_fault.log

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------

# The floorplan check holds utilization to CORE_UTILIZATION within a point.
FLOORPLAN_FILE      = $(FLOW_STAGES)/floorplan/$(DESIGN_NAME).odb

utilization:
	@test -f $(FLOORPLAN_FILE) || (echo "utilization: no floorplan yet"; exit 1)
	mkdir -p $(CHECKS)
	CHECK_STAGE=floorplan CHECK_DB=$(FLOORPLAN_FILE) \
	    $(LAYOUT) $(LAYOUT_LOG) $(CHECKS)/utilization.log flow/checks/floorplan_check.tcl > /dev/null \
	    || (grep -E 'FAIL|Error' $(CHECKS)/utilization.log; exit 1)
	grep 'utilization' $(CHECKS)/utilization.log

# ------------------------------------------------------------------------------
# Power feed points
# ------------------------------------------------------------------------------

# The chip's TopMetal2 straps at their widest pitch, VDD first
export FEED_PITCH      = 100
export FEED_OFFSET     = 50
export FEED_NETS       = VDD VSS
export FEED_PIN_LAYER  = TopMetal1
export FEED_CHIP_LAYER = TopMetal2

FEED_DB            ?= $(firstword $(wildcard $(foreach stage,route cts place,$(FLOW_STAGES)/$(stage)/$(DESIGN_NAME).odb)))

feed-check:
	@test -n "$(FEED_DB)" || (echo "feed-check: no database with a power grid yet"; exit 1)
	mkdir -p $(CHECKS)/feed
	FEED_DB=$(FEED_DB) FEED_LIST=$(CHECKS)/feed/feed_points.csv FEED_SOURCES=$(CHECKS)/feed/feed_points.toml \
	    $(LAYOUT) $(LAYOUT_LOG) $(CHECKS)/feed/feed.log flow/checks/feed_check.tcl > /dev/null \
	    || (grep -E 'FAIL|Error' $(CHECKS)/feed/feed.log; exit 1)
	grep -E 'straps|passed' $(CHECKS)/feed/feed.log

# ------------------------------------------------------------------------------
# Abstract pins
# ------------------------------------------------------------------------------

# The chip top placed release 1.0, so every later abstract keeps its size and
# pins, shape for shape.
PINS_LEF           ?= $(LEVEL_DIR)/views/$(DESIGN_NAME).lef
PINS_REFERENCE      = $(PIN_PLAN)
LEF_PINS_FLAGS     ?=

lef-pins:
	python3 flow/checks/lef_pins.py $(PINS_LEF) --against $(PINS_REFERENCE) $(LEF_PINS_FLAGS) \
	    --order-against $(PIN_ORDER_PLAN)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Kinds, counts, ties and distances of the spare clusters; a change that uses
# spares names them in SPARE_USED.
SPARE_DEF          ?= $(FLOW_STAGES)/final/$(DESIGN_NAME).def
SPARE_CHAINS       ?= $(FLOW_STAGES)/stitch/chains.txt
SPARE_USED         ?=

spare-check:
	python3 flow/checks/spares.py $(SPARE_DEF) --chains $(SPARE_CHAINS) --lef $(MACRO_LEFS) \
	    --dense $(SPARE_DENSE_CLUSTERS) --sparse $(SPARE_SPARSE_CLUSTERS) $(if $(SPARE_USED),--used $(SPARE_USED))

