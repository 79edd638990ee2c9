# ------------------------------------------------------------------------------
# handoff.mk    hand-off views and the full sign-off run
# ------------------------------------------------------------------------------

VIEWS_DIR          ?= $(LEVEL_DIR)/views
VIEWS_DB           ?= $(ROUTE_DB)
VIEWS_GDS          ?= $(FINAL_GDS)
VIEWS_WORK          = $(VIEWS_DIR)/work

.PHONY: views signoff

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export TYPICAL_LIB        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_TYPICAL_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

VIEW_CORNERS        = slow typ fast
slow_libraries      = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
typ_libraries       = $(TYPICAL_LIB) $(MACRO_TYPICAL_LIBS)
fast_libraries      = $(FAST_LIB) $(MACRO_FAST_LIBS)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The chip reads the functional constraints as they stand, with the files
# that func.sdc sources beside it.
# A level with mode files of its own (HANDOFF_LEVEL_SDC, a folder under
# constraints) hands them over in that folder beside the shared ones.
HANDOFF_SDC         = func shift clocks ports crossings
HANDOFF_LEVEL_SDC  ?=
HANDOFF_LEVEL_FILES ?= func shift
HANDOFF_SOURCES     = $(foreach name,$(HANDOFF_SDC),constraints/$(name).sdc) \
                      $(if $(HANDOFF_LEVEL_SDC),$(foreach name,$(HANDOFF_LEVEL_FILES),constraints/$(HANDOFF_LEVEL_SDC)/$(name).sdc))
VIEW_SDC_FILES      = $(patsubst constraints/%,$(VIEWS_DIR)/sdc/%,$(HANDOFF_SOURCES))
MODEL_SDC_DIR       = $(VIEWS_WORK)/sdc
MODEL_SDC           = $(MODEL_SDC_DIR)/$(if $(HANDOFF_LEVEL_SDC),$(HANDOFF_LEVEL_SDC)/)func.sdc

$(VIEW_SDC_FILES): $(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# The timing models are written without port drivers. A driving cell would be
# counted into every arc from its port, the clock ports' too, and the chip
# adds its own drivers on top.
$(MODEL_SDC): $(HANDOFF_SOURCES)
	for file in $^; do \
	    target=$(MODEL_SDC_DIR)/$${file#constraints/}; \
	    mkdir -p $$(dirname $$target); \
	    sed -E '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$file > $$target; \
	done
	! grep -rn set_driving_cell $(MODEL_SDC_DIR)

# ------------------------------------------------------------------------------
# Timing models and parasitics
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own. A fast model written with
# the slow corner loaded as well took the slow corner's minimum periods.
VIEW_LIBERTY        = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_SPEF           = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_DB) $(MODEL_SDC) flow/views_timing.tcl
	mkdir -p $(VIEWS_WORK)
	VIEW_CORNER=$* VIEW_LIBRARIES="$($*_libraries)" VIEW_DB=$(VIEWS_DB) VIEW_SDC=$(MODEL_SDC) \
	    VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef \
	    $(LAYOUT) $(LAYOUT_LOG) $(VIEWS_WORK)/timing_$*.log flow/views_timing.tcl
	! grep -E '$(LAYOUT_LOG_FAILURES)' $(VIEWS_WORK)/timing_$*.log

# ------------------------------------------------------------------------------
# Abstract, netlists and GDS
# ------------------------------------------------------------------------------

VIEW_LEF            = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_NETLIST        = $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEW_PHYSICAL_NETLIST = $(VIEWS_DIR)/$(DESIGN_NAME).pg.v
VIEW_GDS            = $(VIEWS_DIR)/$(DESIGN_NAME).gds

$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) &: $(VIEWS_DB) flow/views_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEW_DB=$(VIEWS_DB) VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) \
	    VIEW_PHYSICAL_NETLIST=$(VIEW_PHYSICAL_NETLIST) \
	    $(LAYOUT) $(LAYOUT_LOG) $(VIEWS_WORK)/abstract.log flow/views_abstract.tcl

$(VIEW_GDS): $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Each view is read back in a fresh session, so a view that loads only where
# it was written fails here.
views: $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) $(VIEW_GDS) $(VIEW_SDC_FILES) \
       $(VIEW_LIBERTY) $(VIEW_SPEF) flow/checks/views_check.tcl
	VIEW_LEF=$(VIEW_LEF) VIEW_LIBERTY="$(VIEW_LIBERTY)" VIEW_CORNERS="$(VIEW_CORNERS)" \
	    $(LAYOUT) $(LAYOUT_LOG) $(VIEWS_WORK)/check.log flow/checks/views_check.tcl > /dev/null \
	    || (grep -E 'FAIL|Error' $(VIEWS_WORK)/check.log; exit 1)
	sed -n '/^views/,$$p' $(VIEWS_WORK)/check.log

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

# The verdict is read from each log, so a run that stops before its last line
# fails too. The own checks of both revisions run after sign-off whatever its
# verdict, and every one of them runs.
signoff: python-packages gds picture views eco-gds eco-views eco-picture eco2-gds eco2-views \
         compact-gds compact-picture compact-views fast-gds fast-picture fast-views mem-gds mem-picture \
         mem-views
	mkdir -p $(SIGNOFF_DIR_OUT)
	rm -f $(SIGNOFF_DIR_OUT)/*.failed
	printf '%s\n' $(REVISIONS) | xargs -P $(SIGNOFF_PARALLEL) -I {} sh -c \
	    'signoff run signoff/{}.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR_OUT)/{} -j $(SIGNOFF_THREADS) \
	        > $(SIGNOFF_DIR_OUT)/{}.log 2>&1; true'
	for revision in $(REVISIONS); do tail -12 $(SIGNOFF_DIR_OUT)/$$revision.log; done
	$(MAKE) --no-print-directory -k own-checks || touch $(SIGNOFF_DIR_OUT)/own_checks.failed
	$(MAKE) --no-print-directory -k eco-checks || touch $(SIGNOFF_DIR_OUT)/eco_checks.failed
	$(MAKE) --no-print-directory -k eco2-checks || touch $(SIGNOFF_DIR_OUT)/eco2_checks.failed
	$(MAKE) --no-print-directory -k compact-checks || touch $(SIGNOFF_DIR_OUT)/compact_checks.failed
	$(MAKE) --no-print-directory -k fast-checks || touch $(SIGNOFF_DIR_OUT)/fast_checks.failed
	$(MAKE) --no-print-directory -k mem-checks || touch $(SIGNOFF_DIR_OUT)/mem_checks.failed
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
