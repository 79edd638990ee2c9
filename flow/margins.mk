# ------------------------------------------------------------------------------
# margins.mk   models timed away from the hand-off drivers
# ------------------------------------------------------------------------------

MARGINS_DIR        ?= $(VIEWS_WORK)/margins
MARGIN_LIBERTY_DIR ?= $(VIEWS_DIR)
MARGIN_MODES        = func shift
MARGIN_CORNERS      = slow fast
MARGIN_RUNS         = $(foreach mode,$(MARGIN_MODES),$(foreach corner,$(MARGIN_CORNERS),$(mode)_$(corner)))
MARGIN_LIMIT       ?= 0.050
MARGIN_ACCEPTED    ?=
MARGIN_JOBS        ?= 4
MARGIN_THREADS     ?= 1

# ------------------------------------------------------------------------------
# Operating points
# ------------------------------------------------------------------------------

# NAME:DRIVER:CLOCK_DRIVER:LOAD_SCALE:EXTREME. An input's arcs depend on its
# own driver and an output's on its own load, so one point covers the weak
# drivers with the heavy loads and one the strong drivers with the light
# loads. The clocks keep their hand-off buffer in those two, and take the
# extreme buffer as well in the other two.
MARGIN_POINTS       = weak:sg13g2_buf_1:sg13g2_buf_8:2:weakest \
                      strong:sg13g2_buf_16:sg13g2_buf_8:0.5:strongest \
                      weak_clocks:sg13g2_buf_1:sg13g2_buf_1:2:weakest \
                      strong_clocks:sg13g2_buf_16:sg13g2_buf_16:0.5:strongest
point_field         = $(word $(2),$(subst :, ,$(1)))
MARGIN_POINT_NAMES  = $(foreach point,$(MARGIN_POINTS),$(call point_field,$(point),1))

# ------------------------------------------------------------------------------
# Timing runs
# ------------------------------------------------------------------------------

# The released views are read as they are and are no prerequisites here:
# their own rules would otherwise remake the layout behind them whenever a
# flow file is newer. model-margins removes its earlier results instead.
define margin_run
$(MARGINS_DIR)/$(call point_field,$(1),1)/$(2).sdc: flow/checks/margin_constraints.py
	mkdir -p $$(@D)
	python3 flow/checks/margin_constraints.py $(PORTS_DIR)/ports_$(2).sdc --liberty $(SLOW_LIB) \
	    --driver $(call point_field,$(1),2) --clock-driver $(call point_field,$(1),3) \
	    --load-scale $(call point_field,$(1),4) --extreme $(call point_field,$(1),5) --out $$@

$(MARGINS_DIR)/$(call point_field,$(1),1)/flat_$(2).txt: $(MARGINS_DIR)/$(call point_field,$(1),1)/$(2).sdc \
        flow/checks/model_timing.tcl
	TIMING_KIND=flat TIMING_LIBRARIES="$($(call run_corner,$(2))_libraries)" TIMING_NETLIST=$(VIEW_NETLIST) \
	    TIMING_TOP=$(DESIGN_NAME) TIMING_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call run_corner,$(2)).spef \
	    TIMING_PORT_SDC=$$< TIMING_INTERNAL_SDC=$(PORTS_DIR)/internal_$(2).sdc \
	    TIMING_REPORT=$$@ $$(LAYOUT) $$(LAYOUT_LOG) $$(@:.txt=.log) flow/checks/model_timing.tcl > /dev/null
	! grep -E 'Error|$$(LAYOUT_LOG_FAILURES)' $$(@:.txt=.log)

$(MARGINS_DIR)/$(call point_field,$(1),1)/model_$(2).txt: $(MARGINS_DIR)/$(call point_field,$(1),1)/$(2).sdc \
        flow/checks/model_timing.tcl
	TIMING_KIND=model TIMING_LIBRARIES="$($(call run_corner,$(2))_cells) $(MARGIN_LIBERTY_DIR)/$(call run_name,$(2)).lib" \
	    TIMING_NETLIST=$(PORTS_DIR)/wrapper.v TIMING_TOP=$(DESIGN_NAME)_wrapper TIMING_INSTANCE=u_block \
	    TIMING_PORT_SDC=$$< TIMING_REPORT=$$@ \
	    $$(LAYOUT) $$(LAYOUT_LOG) $$(@:.txt=.log) flow/checks/model_timing.tcl > /dev/null
	! grep -E 'Error|$$(LAYOUT_LOG_FAILURES)' $$(@:.txt=.log)
endef

$(foreach point,$(MARGIN_POINTS),$(foreach run,$(MARGIN_RUNS),$(eval $(call margin_run,$(point),$(run)))))

MARGIN_REPORTS      = $(foreach point,$(MARGIN_POINT_NAMES),$(foreach run,$(MARGIN_RUNS),\
                          $(MARGINS_DIR)/$(point)/flat_$(run).txt $(MARGINS_DIR)/$(point)/model_$(run).txt))
MARGIN_INPUTS       = $(VIEW_NETLIST) $(PORTS_DIR)/wrapper.v \
                      $(foreach run,$(MARGIN_RUNS),$(PORTS_DIR)/ports_$(run).sdc $(PORTS_DIR)/internal_$(run).sdc \
                          $(VIEWS_DIR)/$(DESIGN_NAME)_$(call run_corner,$(run)).spef \
                          $(MARGIN_LIBERTY_DIR)/$(call run_name,$(run)).lib)

.PHONY: model-margins margin-reports

margin-reports: $(MARGIN_REPORTS)

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# The runs take a layout session each, several side by side with the thread
# count pinned, so that the whole target stays within MARGIN_JOBS cores.
model-margins:
	@missing=; for file in $(MARGIN_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "model-margins: missing$$missing"; exit 1; fi
	rm -rf $(addprefix $(MARGINS_DIR)/,$(MARGIN_POINT_NAMES) summary.txt)
	$(MAKE) --no-print-directory -j $(MARGIN_JOBS) margin-reports THREADS=$(MARGIN_THREADS)
	python3 flow/checks/model_margins.py --level $(notdir $(patsubst %/,%,$(dir $(VIEWS_DIR)))) \
	    --limit $(MARGIN_LIMIT) --summary $(MARGINS_DIR)/summary.txt \
	    $(if $(MARGIN_ACCEPTED),--accepted $(foreach entry,$(MARGIN_ACCEPTED),'$(entry)')) \
	    $(foreach point,$(MARGIN_POINT_NAMES),$(foreach run,$(MARGIN_RUNS),--run $(call run_mode,$(run)) \
	        $(call run_corner,$(run)) $(point) $(MARGINS_DIR)/$(point)/flat_$(run).txt \
	        $(MARGINS_DIR)/$(point)/model_$(run).txt $(MARGIN_LIBERTY_DIR)/$(call run_name,$(run)).lib \
	        $(MARGINS_DIR)/$(point)/$(run).sdc))

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

# The check must fail on a model whose sym_valid setup arcs are 60 ps short.
MARGIN_FAULTS_DIR   = $(VIEWS_WORK)/margin_faults

.PHONY: margin-faults

margin-faults: flow/checks/shift_arc.py
	rm -rf $(MARGIN_FAULTS_DIR)
	mkdir -p $(MARGIN_FAULTS_DIR)/lib
	for run in $(MARGIN_RUNS); do \
	    name=$$(echo $$run | sed -E 's/^func_/$(DESIGN_NAME)_/; s/^shift_/$(DESIGN_NAME)_shift_/'); \
	    python3 flow/checks/shift_arc.py $(VIEWS_DIR)/$$name.lib --pin sym_valid --related core_clk \
	        --kind setup_rising --shift -0.060 --out $(MARGIN_FAULTS_DIR)/lib/$$name.lib || exit 1; \
	done
	@if $(MAKE) --no-print-directory model-margins MARGIN_LIBERTY_DIR=$(MARGIN_FAULTS_DIR)/lib \
	        MARGINS_DIR=$(MARGIN_FAULTS_DIR) > $(MARGIN_FAULTS_DIR)/margins.log 2>&1; then \
	    echo "margin-faults: a model 60 ps short on sym_valid passed"; exit 1; fi
	@grep -q 'sym_valid.*setup' $(MARGIN_FAULTS_DIR)/summary.txt \
	    || { echo "margin-faults: the check failed, but not on sym_valid"; tail -5 $(MARGIN_FAULTS_DIR)/margins.log; exit 1; }
	@echo "margin-faults: a model 60 ps short on sym_valid fails as it must: $$(tail -1 $(MARGIN_FAULTS_DIR)/summary.txt)"
