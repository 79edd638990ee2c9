# ------------------------------------------------------------------------------
# handoff.mk    hand-off views and the full sign-off run
# ------------------------------------------------------------------------------

VIEWS_DIR          ?= $(LEVEL_DIR)/views
VIEWS_DB           ?= $(ROUTE_DB)
VIEWS_GDS          ?= $(FINAL_GDS)
VIEWS_WORK          = $(VIEWS_DIR)/work
VIEW_LEF            = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_NETLIST        = $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEW_PHYSICAL_NETLIST = $(VIEWS_DIR)/$(DESIGN_NAME).pg.v
VIEW_GDS            = $(VIEWS_DIR)/$(DESIGN_NAME).gds
VIEW_CORNERS        = slow typ fast
VIEW_SPEF           = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)

.PHONY: views signoff

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export TYPICAL_LIB        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_TYPICAL_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

slow_libraries      = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
typ_libraries       = $(TYPICAL_LIB) $(MACRO_TYPICAL_LIBS)
fast_libraries      = $(FAST_LIB) $(MACRO_FAST_LIBS)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The block's own mode files stay as sign-off reads them. Each mode's sources
# are copied once as handed over and once for the timing models.
HANDOFF_SDC         = func shift clocks ports crossings
HANDOFF_LEVEL_SDC  ?=
HANDOFF_LEVEL_FILES ?= func shift
HANDOFF_SOURCES     = $(foreach name,$(HANDOFF_SDC),constraints/$(name).sdc) \
                      $(if $(HANDOFF_LEVEL_SDC),$(foreach name,$(HANDOFF_LEVEL_FILES),constraints/$(HANDOFF_LEVEL_SDC)/$(name).sdc))
VIEW_MODES          = func shift
MODE_TOP            = $(if $(HANDOFF_LEVEL_SDC),$(HANDOFF_LEVEL_SDC)/)$(1).sdc
MODE_SDC            = $(VIEWS_WORK)/sdc/$(1)/$(call MODE_TOP,$(1))
MODEL_SDC           = $(VIEWS_WORK)/model_sdc/$(1)/$(call MODE_TOP,$(1))

# Shift leaves scan_mode free at the boundary. The chip's test controller
# drives it, so the shift models keep its arcs through the reset bypass.
$(call MODE_SDC,func) $(call MODE_SDC,shift): $(VIEWS_WORK)/sdc/%: $(HANDOFF_SOURCES)
	mode=$$(echo $* | cut -d/ -f1); \
	for file in $^; do \
	    target=$(VIEWS_WORK)/sdc/$$mode/$${file#constraints/}; \
	    mkdir -p $$(dirname $$target); \
	    if [ $$mode = shift ]; then \
	        sed -E '/^[[:space:]]*set_case_analysis[[:space:]]+1[[:space:]]+\[get_ports scan_mode\]/d' $$file > $$target; \
	    else \
	        cp $$file $$target; \
	    fi; \
	done
	! grep -rn 'set_case_analysis 1 \[get_ports scan_mode\]' $(VIEWS_WORK)/sdc/shift 2> /dev/null

# The timing models are written without port drivers. A driving cell would be
# counted into every arc from its port, the clock ports' too, and the chip
# adds its own drivers on top.
$(call MODEL_SDC,func) $(call MODEL_SDC,shift): $(VIEWS_WORK)/model_sdc/%: $(VIEWS_WORK)/sdc/%
	mode=$$(echo $* | cut -d/ -f1); \
	for file in $$(find $(VIEWS_WORK)/sdc/$$mode -name '*.sdc'); do \
	    target=$(VIEWS_WORK)/model_sdc/$${file#$(VIEWS_WORK)/sdc/}; \
	    mkdir -p $$(dirname $$target); \
	    sed -E '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$file > $$target; \
	done
	! grep -rn set_driving_cell $(VIEWS_WORK)/model_sdc

# The handed-over SDC of each mode is written out of the routed session with
# the three corners loaded, so the port budgets name the register nearest the
# mean clock arrival at every corner and need no sign-off package.
VIEW_CONSTRAINTS    = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

define mode_constraints
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc $(VIEWS_WORK)/$(1)_arrivals.txt &: $(VIEWS_DB) $(VIEW_SPEF) $(call MODE_SDC,$(1)) \
        flow/views_constraints.tcl
	VIEW_DB=$(VIEWS_DB) VIEW_SDC=$(call MODE_SDC,$(1)) VIEW_SPEF_DIR=$(VIEWS_DIR) \
	    VIEW_SLOW_LIBRARIES="$(slow_libraries)" VIEW_TYP_LIBRARIES="$(typ_libraries)" \
	    VIEW_FAST_LIBRARIES="$(fast_libraries)" \
	    VIEW_CONSTRAINTS=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc VIEW_ARRIVALS=$(VIEWS_WORK)/$(1)_arrivals.txt \
	    $$(LAYOUT) $$(LAYOUT_LOG) $(VIEWS_WORK)/constraints_$(1).log flow/views_constraints.tcl
	! grep -E '$$(LAYOUT_LOG_FAILURES)' $(VIEWS_WORK)/constraints_$(1).log
	! grep -n 'signoff\|at_mean_arrival' $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc
endef

# ------------------------------------------------------------------------------
# Timing models and parasitics
# ------------------------------------------------------------------------------

# Parasitics are extracted once a corner. Each model is written in a session
# of its own, for one mode with one corner loaded: a fast model written with
# the slow corner loaded as well took the slow corner's minimum periods.
VIEW_RUNS           = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
run_mode            = $(word 1,$(subst _, ,$(1)))
run_corner          = $(word 2,$(subst _, ,$(1)))
run_name            = $(DESIGN_NAME)_$(if $(filter shift,$(call run_mode,$(1))),shift_)$(call run_corner,$(1))
VIEW_LIBERTY        = $(foreach run,$(filter func_%,$(VIEW_RUNS)),$(VIEWS_DIR)/$(call run_name,$(run)).lib)
VIEW_SHIFT_LIBERTY  = $(foreach run,$(filter shift_%,$(VIEW_RUNS)),$(VIEWS_DIR)/$(call run_name,$(run)).lib)
RAW_DIR             = $(VIEWS_WORK)/raw
PORTS_DIR           = $(VIEWS_WORK)/ports
BOUNDARY_DIR        = $(VIEWS_WORK)/boundary
slow_cells          = $(SLOW_LIB)
typ_cells           = $(TYPICAL_LIB)
fast_cells          = $(FAST_LIB)

$(VIEW_SPEF): $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_DB) flow/views_timing.tcl
	mkdir -p $(VIEWS_WORK)
	VIEW_CORNER=$* VIEW_LIBRARIES="$($*_libraries)" VIEW_DB=$(VIEWS_DB) \
	    VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef \
	    $(LAYOUT) $(LAYOUT_LOG) $(VIEWS_WORK)/extract_$*.log flow/views_timing.tcl
	! grep -E '$(LAYOUT_LOG_FAILURES)' $(VIEWS_WORK)/extract_$*.log

$(PORTS_DIR)/wrapper.v: $(VIEW_NETLIST) flow/checks/model_wrapper.py
	mkdir -p $(@D)
	python3 flow/checks/model_wrapper.py $< --top $(DESIGN_NAME) --instance u_block --out $@

# ------------------------------------------------------------------------------
# Port correction of the models
# ------------------------------------------------------------------------------

# The model's arcs start at its pins, but the chip drives each pin into the
# port net's whole load as one capacitance. That error is measured on the
# routed block for the hand-off driving cells, and taken out of the arcs
# together with any optimism of the writer's tables and the clock latency that
# the arcs of the reset ports hold; the integration notes give the figures.
MODEL_EXCEPTIONS   ?= core_rst_n conv_rst_n
MODEL_VIEW_LIMIT   ?= 0.003
MODEL_WRITER_LIMIT ?= 0.003
MODEL_LATENCY_LIMIT ?= 2.7

define model_run
$(RAW_DIR)/$(1).lib: $(VIEWS_DIR)/$(DESIGN_NAME)_$(call run_corner,$(1)).spef $(call MODEL_SDC,$(call run_mode,$(1))) \
        flow/views_timing.tcl
	mkdir -p $(RAW_DIR)
	VIEW_CORNER=$(call run_corner,$(1)) VIEW_MODE=$(call run_mode,$(1)) VIEW_DB=$(VIEWS_DB) \
	    VIEW_LIBRARIES="$($(call run_corner,$(1))_libraries)" VIEW_SDC=$(call MODEL_SDC,$(call run_mode,$(1))) \
	    VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call run_corner,$(1)).spef VIEW_LIBERTY=$$@ \
	    VIEW_LIBRARY_NAME=$(call run_name,$(1)) \
	    $$(LAYOUT) $$(LAYOUT_LOG) $(RAW_DIR)/$(1).log flow/views_timing.tcl
	! grep -E '$$(LAYOUT_LOG_FAILURES)' $(RAW_DIR)/$(1).log

$(PORTS_DIR)/ports_$(1).sdc $(PORTS_DIR)/internal_$(1).sdc $(PORTS_DIR)/bare_$(1).sdc &: \
        $(VIEWS_DIR)/$(DESIGN_NAME)_$(call run_mode,$(1)).sdc flow/port_constraints.py
	mkdir -p $(PORTS_DIR)
	python3 flow/port_constraints.py $(VIEWS_DIR)/$(DESIGN_NAME)_$(call run_mode,$(1)).sdc \
	    --arrivals $(VIEWS_WORK)/$(call run_mode,$(1))_arrivals.txt --corner $(call run_corner,$(1)) \
	    --ports $(PORTS_DIR)/ports_$(1).sdc --internal $(PORTS_DIR)/internal_$(1).sdc --bare $(PORTS_DIR)/bare_$(1).sdc

$(BOUNDARY_DIR)/flat_$(1).txt: $(PORTS_DIR)/ports_$(1).sdc $(VIEW_NETLIST) $(RAW_DIR)/$(1).lib \
        flow/checks/model_timing.tcl
	mkdir -p $(BOUNDARY_DIR)
	TIMING_KIND=flat TIMING_LIBRARIES="$($(call run_corner,$(1))_libraries)" TIMING_NETLIST=$(VIEW_NETLIST) \
	    TIMING_TOP=$(DESIGN_NAME) TIMING_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call run_corner,$(1)).spef \
	    TIMING_PORT_SDC=$(PORTS_DIR)/ports_$(1).sdc TIMING_INTERNAL_SDC=$(PORTS_DIR)/internal_$(1).sdc \
	    TIMING_CLOCK_LIBERTY=$(RAW_DIR)/$(1).lib \
	    TIMING_REPORT=$$@ $$(LAYOUT) $$(LAYOUT_LOG) $(BOUNDARY_DIR)/flat_$(1).log flow/checks/model_timing.tcl > /dev/null
	! grep -E 'Error|$$(LAYOUT_LOG_FAILURES)' $(BOUNDARY_DIR)/flat_$(1).log

$(BOUNDARY_DIR)/raw_$(1).txt: $(RAW_DIR)/$(1).lib $(PORTS_DIR)/ports_$(1).sdc $(PORTS_DIR)/wrapper.v flow/checks/model_timing.tcl
	mkdir -p $(BOUNDARY_DIR)
	TIMING_KIND=model TIMING_LIBRARIES="$($(call run_corner,$(1))_cells) $(RAW_DIR)/$(1).lib" \
	    TIMING_NETLIST=$(PORTS_DIR)/wrapper.v TIMING_TOP=$(DESIGN_NAME)_wrapper TIMING_INSTANCE=u_block \
	    TIMING_PORT_SDC=$(PORTS_DIR)/ports_$(1).sdc \
	    TIMING_REPORT=$$@ $$(LAYOUT) $$(LAYOUT_LOG) $(BOUNDARY_DIR)/raw_$(1).log flow/checks/model_timing.tcl > /dev/null
	! grep -E 'Error|$$(LAYOUT_LOG_FAILURES)' $(BOUNDARY_DIR)/raw_$(1).log

$(BOUNDARY_DIR)/view_$(1).txt: $(BOUNDARY_DIR)/raw_$(1).txt $(PORTS_DIR)/bare_$(1).sdc flow/model_proxy.py \
        flow/checks/model_timing.tcl
	python3 flow/model_proxy.py $(PORTS_DIR)/bare_$(1).sdc --model-report $(BOUNDARY_DIR)/raw_$(1).txt \
	    --out $(BOUNDARY_DIR)/view_$(1).sdc
	TIMING_KIND=flat TIMING_LIBRARIES="$($(call run_corner,$(1))_libraries)" TIMING_NETLIST=$(VIEW_NETLIST) \
	    TIMING_TOP=$(DESIGN_NAME) TIMING_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(call run_corner,$(1)).spef \
	    TIMING_PORT_SDC=$(BOUNDARY_DIR)/view_$(1).sdc TIMING_INTERNAL_SDC=$(PORTS_DIR)/internal_$(1).sdc \
	    TIMING_REPORT=$$@ $$(LAYOUT) $$(LAYOUT_LOG) $(BOUNDARY_DIR)/view_$(1).log flow/checks/model_timing.tcl > /dev/null
	! grep -E 'Error|$$(LAYOUT_LOG_FAILURES)' $(BOUNDARY_DIR)/view_$(1).log

$(VIEWS_DIR)/$(call run_name,$(1)).lib: $(BOUNDARY_DIR)/flat_$(1).txt $(BOUNDARY_DIR)/view_$(1).txt \
        flow/model_boundary.py
	python3 flow/model_boundary.py $(RAW_DIR)/$(1).lib --flat $(BOUNDARY_DIR)/flat_$(1).txt \
	    --chip-view $(BOUNDARY_DIR)/view_$(1).txt --model $(BOUNDARY_DIR)/raw_$(1).txt \
	    --ports-sdc $(PORTS_DIR)/ports_$(1).sdc --view-limit $(MODEL_VIEW_LIMIT) --writer-limit $(MODEL_WRITER_LIMIT) \
	    --exceptions $(MODEL_EXCEPTIONS) --exception-limit $(MODEL_LATENCY_LIMIT) \
	    --out $$@ --table $(BOUNDARY_DIR)/corrections_$(1).txt
endef

# ------------------------------------------------------------------------------
# Abstract, netlists and GDS
# ------------------------------------------------------------------------------


# The written abstract closes each occupied layer over the whole block, pins
# included, so every pin shape is cut out of its layer's obstruction.
$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) &: $(VIEWS_DB) flow/views_abstract.tcl flow/abstract_openings.py
	mkdir -p $(VIEWS_WORK)
	VIEW_DB=$(VIEWS_DB) VIEW_LEF=$(VIEWS_WORK)/written.lef VIEW_NETLIST=$(VIEW_NETLIST) \
	    VIEW_PHYSICAL_NETLIST=$(VIEW_PHYSICAL_NETLIST) \
	    $(LAYOUT) $(LAYOUT_LOG) $(VIEWS_WORK)/abstract.log flow/views_abstract.tcl
	python3 flow/abstract_openings.py $(VIEWS_WORK)/written.lef --out $(VIEW_LEF)

$(VIEW_GDS): $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Each view is read back in a fresh session, so a view that loads only where
# it was written fails here.
views: $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) $(VIEW_GDS) $(VIEW_CONSTRAINTS) \
       $(VIEW_LIBERTY) $(VIEW_SHIFT_LIBERTY) $(VIEW_SPEF) flow/checks/views_check.tcl
	rm -rf $(VIEWS_DIR)/sdc
	VIEW_LEF=$(VIEW_LEF) VIEW_CORNERS="$(VIEW_CORNERS)" \
	    VIEW_LIBERTY="$(VIEW_LIBERTY)" VIEW_SHIFT_LIBERTY="$(VIEW_SHIFT_LIBERTY)" \
	    $(LAYOUT) $(LAYOUT_LOG) $(VIEWS_WORK)/check.log flow/checks/views_check.tcl > /dev/null \
	    || (grep -E 'FAIL|Error' $(VIEWS_WORK)/check.log; exit 1)
	sed -n '/^views/,$$p' $(VIEWS_WORK)/check.log

# ------------------------------------------------------------------------------
# Models against the routed block
# ------------------------------------------------------------------------------

# For each mode and corner the routed netlist with its parasitics and a
# one-instance wrapper of the model are timed under the same port
# constraints, with the budgets moved onto the clock pins; see the
# integration notes for the tolerance.
MODEL_CHECK_DIR    ?= $(VIEWS_WORK)/model_check
MODEL_TOLERANCE    ?= 0.010
MODEL_PERIOD_TOLERANCE ?= 0.020

.PHONY: model-check

$(MODEL_CHECK_DIR)/model_%.txt: $(VIEW_LIBERTY) $(VIEW_SHIFT_LIBERTY) $(PORTS_DIR)/ports_%.sdc $(PORTS_DIR)/wrapper.v \
        flow/checks/model_timing.tcl
	mkdir -p $(@D)
	TIMING_KIND=model TIMING_LIBRARIES="$($(call run_corner,$*)_cells) $(VIEWS_DIR)/$(call run_name,$*).lib" \
	    TIMING_NETLIST=$(PORTS_DIR)/wrapper.v TIMING_TOP=$(DESIGN_NAME)_wrapper TIMING_INSTANCE=u_block \
	    TIMING_PORT_SDC=$(PORTS_DIR)/ports_$*.sdc \
	    TIMING_REPORT=$@ $(LAYOUT) $(LAYOUT_LOG) $(MODEL_CHECK_DIR)/model_$*.log flow/checks/model_timing.tcl > /dev/null
	! grep -E 'Error|$(LAYOUT_LOG_FAILURES)' $(MODEL_CHECK_DIR)/model_$*.log

model-check: $(foreach run,$(VIEW_RUNS),$(MODEL_CHECK_DIR)/model_$(run).txt) flow/checks/model_compare.py
	python3 flow/checks/model_compare.py --level $(notdir $(patsubst %/,%,$(dir $(VIEWS_DIR)))) \
	    --tolerance $(MODEL_TOLERANCE) --period-tolerance $(MODEL_PERIOD_TOLERANCE) \
	    --summary $(MODEL_CHECK_DIR)/summary.txt \
	    $(foreach run,$(VIEW_RUNS),--run $(call run_mode,$(run)) $(call run_corner,$(run)) \
	        $(BOUNDARY_DIR)/flat_$(run).txt $(MODEL_CHECK_DIR)/model_$(run).txt $(VIEWS_DIR)/$(call run_name,$(run)).lib \
	        --ports-sdc $(call run_mode,$(run)) $(call run_corner,$(run)) $(PORTS_DIR)/ports_$(run).sdc \
	        --corrections $(call run_mode,$(run)) $(call run_corner,$(run)) $(BOUNDARY_DIR)/corrections_$(run).txt)

# ------------------------------------------------------------------------------
# Hand-off constraints alone
# ------------------------------------------------------------------------------

# Each mode's SDC is read from a folder of its own in a session with the
# views and the kit's libraries only, and must give the worst slacks that the
# block's own constraints give. The sign-off package picks the register
# nearest the mean arrival for the loaded corner and the hand-off SDC the one
# nearest at all three, so at each corner they may differ by twice the
# hand-off register's distance from the mean, and 1 ps of rounding.
SDC_CHECK_DIR       = $(VIEWS_WORK)/sdc_check
HANDOFF_FORBIDDEN   = (^|[[:space:]])source[[:space:]]|/opt/|at_mean_arrival|mean_clock_arrival

.PHONY: sdc-check

sdc-check: $(VIEW_CONSTRAINTS) $(VIEW_NETLIST) $(VIEW_SPEF) flow/checks/sdc_check.tcl
	rm -rf $(SDC_CHECK_DIR)
	@for mode in $(VIEW_MODES); do \
	    sdc=$(VIEWS_DIR)/$(DESIGN_NAME)_$$mode.sdc; \
	    if grep -nE '$(HANDOFF_FORBIDDEN)' $$sdc; then echo "sdc-check: $$sdc reaches outside itself"; exit 1; fi; \
	    mkdir -p $(SDC_CHECK_DIR)/$$mode; \
	    cp $$sdc $(SDC_CHECK_DIR)/$$mode/; \
	done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    libraries="$$(case $$corner in slow) echo $(slow_libraries);; typ) echo $(typ_libraries);; \
	                  fast) echo $(fast_libraries);; esac)"; \
	    own=$(VIEWS_WORK)/sdc/$$mode/$(if $(HANDOFF_LEVEL_SDC),$(HANDOFF_LEVEL_SDC)/)$$mode.sdc; \
	    for source in handoff own; do \
	        file=$$([ $$source = handoff ] && echo $(SDC_CHECK_DIR)/$$mode/$(DESIGN_NAME)_$$mode.sdc || echo $$own); \
	        env SDC_LIBRARIES="$$libraries" SDC_NETLIST=$(VIEW_NETLIST) SDC_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef \
	            SDC_FILE=$$file SDC_MODE=$$mode SDC_CORNER=$$corner \
	            SDC_REPORT=$(SDC_CHECK_DIR)/$${source}_$${mode}_$$corner.txt $$([ $$source = own ] && echo SDC_TREE_BUILT=1) \
	            $(LAYOUT) $(LAYOUT_LOG) $(SDC_CHECK_DIR)/$${source}_$${mode}_$$corner.log flow/checks/sdc_check.tcl \
	            > /dev/null || { tail -5 $(SDC_CHECK_DIR)/$${source}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done; done
	@failed=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    set -- $$(cat $(SDC_CHECK_DIR)/handoff_$${mode}_$$corner.txt) $$(cat $(SDC_CHECK_DIR)/own_$${mode}_$$corner.txt); \
	    limit=$$(awk -v c=$$corner '$$1 == "reference" && $$2 == c { d = $$5 < 0 ? -$$5 : $$5; if (d > m) m = d } \
	        END { printf "%.6f", 2 * m + 0.001 }' $(VIEWS_WORK)/$${mode}_arrivals.txt); \
	    verdict=$$(awk -v a=$$5 -v b=$$7 -v c=$${14} -v d=$${16} -v u=$$9 -v t=$$limit \
	        'BEGIN { x = a - c; y = b - d; if (x < 0) x = -x; if (y < 0) y = -y; \
	                 print (x <= t && y <= t && u == 0) ? "ok" : "FAIL" }'); \
	    printf '%-6s %-5s hand-off setup %8s hold %8s, own %8s %8s, limit %.4f, unconstrained %s  %s\n' \
	        $$mode $$corner $$5 $$7 $${14} $${16} $$limit $$9 $$verdict; \
	    [ $$verdict = ok ] || failed=1; \
	done; done; \
	exit $$failed

# The check must fail on an SDC that sources the sign-off package (the
# block's own) and on one that leaves the status outputs without a budget.
.PHONY: sdc-faults

sdc-faults: $(VIEW_CONSTRAINTS) flow/checks/sdc_check.tcl
	mkdir -p $(SDC_CHECK_DIR)/faults
	@if ! grep -qE '$(HANDOFF_FORBIDDEN)' $(call MODE_SDC,func); then \
	    echo "sdc-faults: the block's own functional SDC passed the stand-alone test"; exit 1; fi
	@echo "sdc-faults: the block's own functional SDC fails the stand-alone test as it must"
	grep -v 'set_output_delay.*sts_data' $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc > $(SDC_CHECK_DIR)/faults/unbudgeted.sdc
	SDC_LIBRARIES="$(slow_libraries)" SDC_NETLIST=$(VIEW_NETLIST) SDC_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef \
	    SDC_FILE=$(SDC_CHECK_DIR)/faults/unbudgeted.sdc SDC_MODE=func SDC_CORNER=slow \
	    SDC_REPORT=$(SDC_CHECK_DIR)/faults/unbudgeted.txt \
	    $(LAYOUT) $(LAYOUT_LOG) $(SDC_CHECK_DIR)/faults/unbudgeted.log flow/checks/sdc_check.tcl > /dev/null
	@set -- $$(cat $(SDC_CHECK_DIR)/faults/unbudgeted.txt); \
	if [ "$$9" = 0 ]; then echo "sdc-faults: an SDC without the status budgets passed"; exit 1; fi; \
	echo "sdc-faults: an SDC without the status budgets fails as it must ($$9 unconstrained endpoints)"

# Two models written the wrong way must each fail, in the correction or in
# the check: one with the slow corner loaded beside the fast one, and one
# without the variation derates.
FAULTS_DIR          = $(VIEWS_WORK)/faults
FAULT_RUN           = func_fast

.PHONY: model-faults

model-faults: $(BOUNDARY_DIR)/flat_$(FAULT_RUN).txt $(PORTS_DIR)/wrapper.v flow/checks/model_faults.tcl
	mkdir -p $(FAULTS_DIR)
	@for kind in corners derates; do \
	    FAULT_KIND=$$kind FAULT_CORNER=fast FAULT_LIBRARIES="$(fast_libraries)" \
	        FAULT_SLOW_LIBRARIES="$(slow_libraries)" FAULT_DB=$(VIEWS_DB) FAULT_SDC=$(call MODEL_SDC,func) \
	        FAULT_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef FAULT_SLOW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef \
	        FAULT_LIBRARY_NAME=$(DESIGN_NAME)_fast FAULT_LIBERTY=$(FAULTS_DIR)/$$kind.lib \
	        $(LAYOUT) $(LAYOUT_LOG) $(FAULTS_DIR)/$$kind.log flow/checks/model_faults.tcl > /dev/null || exit 1; \
	    TIMING_KIND=model TIMING_LIBRARIES="$(fast_cells) $(FAULTS_DIR)/$$kind.lib" \
	        TIMING_NETLIST=$(PORTS_DIR)/wrapper.v TIMING_TOP=$(DESIGN_NAME)_wrapper TIMING_INSTANCE=u_block \
	        TIMING_PORT_SDC=$(PORTS_DIR)/ports_$(FAULT_RUN).sdc TIMING_REPORT=$(FAULTS_DIR)/$$kind.txt \
	        $(LAYOUT) $(LAYOUT_LOG) $(FAULTS_DIR)/$${kind}_timing.log flow/checks/model_timing.tcl > /dev/null || exit 1; \
	    if ! python3 flow/model_boundary.py $(FAULTS_DIR)/$$kind.lib --flat $(BOUNDARY_DIR)/flat_$(FAULT_RUN).txt \
	            --chip-view $(BOUNDARY_DIR)/view_$(FAULT_RUN).txt --model $(FAULTS_DIR)/$$kind.txt \
	            --ports-sdc $(PORTS_DIR)/ports_$(FAULT_RUN).sdc --view-limit $(MODEL_VIEW_LIMIT) \
	            --writer-limit $(MODEL_WRITER_LIMIT) --exceptions $(MODEL_EXCEPTIONS) \
	            --exception-limit $(MODEL_LATENCY_LIMIT) --out $(FAULTS_DIR)/$${kind}_corrected.lib \
	            --table $(FAULTS_DIR)/$${kind}_corrections.txt > $(FAULTS_DIR)/$${kind}_correction.log 2>&1; then \
	        echo "model-faults: $$kind failed in the correction: $$(tail -1 $(FAULTS_DIR)/$${kind}_correction.log)"; \
	        continue; \
	    fi; \
	    TIMING_KIND=model TIMING_LIBRARIES="$(fast_cells) $(FAULTS_DIR)/$${kind}_corrected.lib" \
	        TIMING_NETLIST=$(PORTS_DIR)/wrapper.v TIMING_TOP=$(DESIGN_NAME)_wrapper TIMING_INSTANCE=u_block \
	        TIMING_PORT_SDC=$(PORTS_DIR)/ports_$(FAULT_RUN).sdc TIMING_REPORT=$(FAULTS_DIR)/$${kind}_corrected.txt \
	        $(LAYOUT) $(LAYOUT_LOG) $(FAULTS_DIR)/$${kind}_check.log flow/checks/model_timing.tcl > /dev/null || exit 1; \
	    if python3 flow/checks/model_compare.py --level $$kind --tolerance $(MODEL_TOLERANCE) \
	            --period-tolerance $(MODEL_PERIOD_TOLERANCE) \
	            --summary $(FAULTS_DIR)/$${kind}_summary.txt --run func fast $(BOUNDARY_DIR)/flat_$(FAULT_RUN).txt \
	            $(FAULTS_DIR)/$${kind}_corrected.txt $(FAULTS_DIR)/$${kind}_corrected.lib \
	            --ports-sdc func fast $(PORTS_DIR)/ports_$(FAULT_RUN).sdc \
	            --corrections func fast $(FAULTS_DIR)/$${kind}_corrections.txt > /dev/null; then \
	        echo "model-faults: the model with $$kind passed the correction and the check"; exit 1; \
	    fi; \
	    echo "model-faults: $$kind failed in the check: $$(grep -m1 FAIL $(FAULTS_DIR)/$${kind}_summary.txt)"; \
	done

# ------------------------------------------------------------------------------
# View checks
# ------------------------------------------------------------------------------

# The checks of a level's views against its routed block, run among its own
# checks. The faults that show each check failing run on the base.
VIEW_FAULTS        ?=

.PHONY: view-checks

view-checks: views
	$(MAKE) --no-print-directory -k model-check model-margins sdc-check abstract-check trial-outline $(VIEW_FAULTS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_DIR_OUT     = build/signoff
REVISIONS           = $(DESIGN_NAME)_mem $(DESIGN_NAME) $(DESIGN_NAME)_eco $(DESIGN_NAME)_eco2 \
                      $(DESIGN_NAME)_compact $(DESIGN_NAME)_fast

# The six levels are judged with the release bars, so that nothing may stay
# open, three at a time on four cores each. Six at once ran the machine's
# 47 GB out of memory, and the kernel stopped one of them.
SIGNOFF_FLAGS      ?= --release
SIGNOFF_THREADS    ?= 4
SIGNOFF_PARALLEL   ?= 3
CHECK_THREADS      ?= 4

# The verdict is read from each log, so a run that stops before its last line
# fails too. The own checks of every level run after sign-off whatever its
# verdict, and every one of them runs, the three revisions and the three
# derivatives side by side.
signoff: python-packages gds picture views eco-gds eco-views eco-picture eco2-gds eco2-views \
         compact-gds compact-picture compact-views fast-gds fast-picture fast-views mem-gds mem-picture \
         mem-views
	mkdir -p $(SIGNOFF_DIR_OUT)
	rm -f $(SIGNOFF_DIR_OUT)/*.failed
	printf '%s\n' $(REVISIONS) | xargs -P $(SIGNOFF_PARALLEL) -I {} sh -c \
	    'signoff run signoff/{}.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR_OUT)/{} -j $(SIGNOFF_THREADS) \
	        > $(SIGNOFF_DIR_OUT)/{}.log 2>&1; true'
	for revision in $(REVISIONS); do tail -12 $(SIGNOFF_DIR_OUT)/$$revision.log; done
	( $(MAKE) --no-print-directory -k own-checks reset-assertion-faults reset-race-faults current-faults glitch-faults slow-leakage \
	        spare-power THREADS=$(CHECK_THREADS) \
	        VIEW_FAULTS="model-faults margin-faults sdc-faults abstract-faults" \
	        || touch $(SIGNOFF_DIR_OUT)/own_checks.failed; \
	    $(MAKE) --no-print-directory -k eco-checks THREADS=$(CHECK_THREADS) || touch $(SIGNOFF_DIR_OUT)/eco_checks.failed; \
	    $(MAKE) --no-print-directory -k eco2-checks THREADS=$(CHECK_THREADS) || touch $(SIGNOFF_DIR_OUT)/eco2_checks.failed \
	) > $(SIGNOFF_DIR_OUT)/checks_revisions.log 2>&1 & revisions=$$!; \
	( $(MAKE) --no-print-directory -k compact-checks THREADS=$(CHECK_THREADS) || touch $(SIGNOFF_DIR_OUT)/compact_checks.failed; \
	    $(MAKE) --no-print-directory -k fast-checks THREADS=$(CHECK_THREADS) || touch $(SIGNOFF_DIR_OUT)/fast_checks.failed; \
	    $(MAKE) --no-print-directory -k mem-checks THREADS=$(CHECK_THREADS) || touch $(SIGNOFF_DIR_OUT)/mem_checks.failed \
	) > $(SIGNOFF_DIR_OUT)/checks_derivatives.log 2>&1 & derivatives=$$!; \
	wait $$revisions; wait $$derivatives; \
	cat $(SIGNOFF_DIR_OUT)/checks_revisions.log $(SIGNOFF_DIR_OUT)/checks_derivatives.log
	@failed=0; \
	for revision in $(REVISIONS); do \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_DIR_OUT)/$$revision.log | tail -1); \
	    printf '%-20s %s\n' $$revision "$${verdict:-no verdict}"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1;; esac; \
	done; \
	for check in own_checks eco_checks eco2_checks compact_checks fast_checks mem_checks; do \
	    if test -f $(SIGNOFF_DIR_OUT)/$$check.failed; then printf '%-20s FAIL\n' $$check; failed=1; \
	    else printf '%-20s PASS\n' $$check; fi; \
	done; \
	exit $$failed

# The rules of each mode and model run, once every view is named
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_constraints,$(mode))))
$(foreach run,$(VIEW_RUNS),$(eval $(call model_run,$(run))))
