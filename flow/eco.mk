# ------------------------------------------------------------------------------
# eco.mk    clip-guard revision built from the routed base
# ------------------------------------------------------------------------------

ECO_DIR             = build/eco
ECO_SRC             = $(ECO_DIR)/src
ECO_PATCHES         = $(sort $(wildcard eco/*.patch))
ECO_COPIED          = rtl model tb tests constraints design.json
ECO_COPIED_FILES    = $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')
ECO_DESIGN          = $(ECO_SRC)/design.json

# Vectors that the patched reference model writes into the copy
ECO_CASES          ?= unit_loop registers registers_4to1 two_blocks core_reset conv_reset

.PHONY: eco-source eco-synth eco-unit

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The base sources stay as they are, so that the base database still rebuilds
# exactly. The revision's sources are a patched copy. A hunk must match its
# context exactly, though it may have moved with edits of the base. patch
# would keep a backup of every file whose hunks moved, so none is asked for.
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_COPIED_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	if [ -n "$(ECO_CASES)" ]; then \
	    cd $(ECO_SRC) && python3 model/gen_vectors.py $(ECO_CASES); \
	fi
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

ECO_RTL_SOURCES     = $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
ECO_SYNTH_NETLIST   = $(ECO_DIR)/synth/$(DESIGN_NAME).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(CONSTRAINTS) tools/synth.tcl flow/config.mk
	mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_DIR=$(@D) SYNTH_SOURCES="$(ECO_RTL_SOURCES)" \
	    SYNTH_STAGES=$(@D)/stages $(SYNTHESIS) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)

# ------------------------------------------------------------------------------
# Loop unit testbench on the patched copy
# ------------------------------------------------------------------------------

ECO_UNIT_DIR        = $(ECO_DIR)/unit
ECO_UNIT_RUNS       = adapt_loop

# $(call eco_unit_run,RUN,SOURCES,LOGS) runs a unit testbench in a patched copy
define eco_unit_run
	if (cd $(2) && $(call simulate,$($(1)_bench),$($(1)_parameters),$(KIT_MODELS) $(RTL_SOURCES) tb/unit/$($(1)_bench).sv,$($(1)_args))) \
	        > $(3)/$(1).log 2>&1 && grep -Eq '$(UNIT_VERDICT)' $(3)/$(1).log; then \
	    printf 'PASS  %-14s %s\n' $(1) "$$(grep -E '$(UNIT_VERDICT)' $(3)/$(1).log | tail -1)"; \
	else \
	    printf 'FAIL  %-14s %s (%s)\n' $(1) "$$(grep -Ei 'failed$$|fail|fatal|error' $(3)/$(1).log | head -1)" \
	        $(3)/$(1).log; failed=1; \
	fi;
endef

eco-unit: $(ECO_DESIGN)
	@mkdir -p $(ECO_UNIT_DIR)
	@failed=0; \
	$(foreach run,$(ECO_UNIT_RUNS),$(call eco_unit_run,$(run),$(ECO_SRC),$(ECO_UNIT_DIR))) \
	exit $$failed

# ------------------------------------------------------------------------------
# Patch of the routed base
# ------------------------------------------------------------------------------

ECO_BASE_DB         = $(ROUTE_DB)
ECO_BASE_NETLIST    = $(STAGES)/route/$(DESIGN_NAME).v
ECO_BASE_CHAINS     = $(STAGES)/stitch/chains.txt
ECO_ENDPOINTS       = eco/clip-guard.endpoints
ECO_PATCH           = $(ECO_DIR)/patch/patch.json
ECO_EDITS           = $(ECO_DIR)/patch/edits.txt
ECO_FROZEN          = $(ECO_DIR)/patch/frozen.toml

ECO_ROUTE_DIR       = $(ECO_DIR)/route
ECO_ROUTE_DB        = $(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb
ECO_FINAL_DIR       = $(ECO_DIR)/final
ECO_FINAL_DEF       = $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
ECO_FINAL_GDS       = $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds

.PHONY: eco-patch eco-route eco-gds

eco-patch: $(ECO_EDITS)
eco-route: $(ECO_ROUTE_DB)
eco-gds: $(ECO_FINAL_GDS)

$(ECO_EDITS) $(ECO_PATCH) $(ECO_FROZEN) &: $(ECO_SYNTH_NETLIST) $(ECO_BASE_DB) $(ECO_ENDPOINTS) flow/eco_patch.py | python-packages
	mkdir -p $(@D)
	python3 flow/eco_patch.py --liberty $(SLOW_LIB) --base $(ECO_BASE_NETLIST) \
	    --patched $(ECO_SYNTH_NETLIST) --scan-map "$(SCAN_FLOP_MAP)" --endpoints $(ECO_ENDPOINTS) \
	    --unchecked scan_out --out $(ECO_PATCH) --edits $(ECO_EDITS) --frozen $(ECO_FROZEN) > $(@D)/patch.log 2>&1 || (tail -30 $(@D)/patch.log; exit 1)
	grep -v '^  ' $(@D)/patch.log

$(ECO_ROUTE_DB): $(ECO_EDITS) $(ECO_BASE_DB) flow/eco_layout.tcl $(LAYOUT_SDC)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) ECO_BASE_DB=$(ECO_BASE_DB) ECO_EDITS=$(ECO_EDITS) ECO_CHAINS_IN=$(ECO_BASE_CHAINS) \
	    $(LAYOUT) $(LAYOUT_LOG) $(@D)/eco_layout.log flow/eco_layout.tcl
	! grep -E '$(LAYOUT_LOG_FAILURES)|ECO-FAIL' $(@D)/eco_layout.log
	cat $(@D)/eco.rpt

$(ECO_FINAL_GDS): $(ECO_ROUTE_DB) flow/stream_gds.py
	mkdir -p $(@D)
	cp $(ECO_ROUTE_DIR)/$(DESIGN_NAME).def $(ECO_FINAL_DEF)
	cp $(ECO_ROUTE_DIR)/$(DESIGN_NAME).v $(ECO_FINAL_DIR)/$(DESIGN_NAME).v
	$(STREAM) -r flow/stream_gds.py -rd def_file=$(ECO_FINAL_DEF) -rd gds_file=$@ \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd cell_gds="$(SC_GDS) $(MACRO_GDS)" > $(ECO_FINAL_DIR)/stream_gds.log 2>&1 \
	    || (tail -20 $(ECO_FINAL_DIR)/stream_gds.log; exit 1)

# ------------------------------------------------------------------------------
# Equivalence of the patched base
# ------------------------------------------------------------------------------

ECO_EQUIV_DIR       = $(ECO_DIR)/equiv

.PHONY: eco-equiv

# The patched RTL against its synthesis and against the routed ECO netlist,
# with shift mode held off as for the base
eco-equiv: $(ECO_SYNTH_NETLIST) $(ECO_ROUTE_DB)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/synthesis $(ECO_EQUIV_DIR)/placement
	python3 flow/checks/remove_ports.py $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/synthesis/$(DESIGN_NAME).v scan_out
	python3 flow/checks/spare_netlist.py $(ECO_ROUTE_DIR)/$(DESIGN_NAME).v $(ECO_EQUIV_DIR)/spares_resolved.v
	python3 flow/checks/remove_ports.py $(ECO_EQUIV_DIR)/spares_resolved.v $(ECO_EQUIV_DIR)/placement/$(DESIGN_NAME).v scan_out
	EQUIV_DIR=$(ECO_EQUIV_DIR) EQUIV_SOURCES="$(ECO_RTL_SOURCES)" EQUIV_STAGES=$(ECO_DIR)/synth/stages \
	    EQUIV_SYNTH_NETLIST=$(ECO_EQUIV_DIR)/synthesis/$(DESIGN_NAME).v \
	    EQUIV_NETLIST=$(ECO_EQUIV_DIR)/placement/$(DESIGN_NAME).v \
	    EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_RESETS="$(RESET_LEVELS)" EQUIV_HELD="scan_en=0" \
	    EQUIV_REMOVED_PORTS=scan_out EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) $(EQUIVALENCE)

# ------------------------------------------------------------------------------
# Own checks and views of the ECO revision
# ------------------------------------------------------------------------------

ECO_CHECKS          = $(ECO_DIR)/checks
ECO_VIEWS           = $(ECO_DIR)/views

.PHONY: eco-checks eco-views eco-picture

# The base's own checks on the ECO layout: scan shift through the new chain
# lengths, the four-state reset check on the patched synthesis and the ECO
# netlist, insertion delay and skew, utilization at the floorplan (unchanged),
# the feed points, the abstract's pins and the untouched spare cells
eco-checks: $(ECO_ROUTE_DB)
	$(MAKE) --no-print-directory -k own-checks CHECKS=$(ECO_CHECKS) \
	    SCAN_NETLIST=$(ECO_ROUTE_DIR)/$(DESIGN_NAME).v SCAN_CHAIN_FILE=$(ECO_ROUTE_DIR)/chains.txt \
	    XCHECK_NETLISTS="$(ECO_SYNTH_NETLIST) $(ECO_ROUTE_DIR)/$(DESIGN_NAME).v" \
	    RESET_CHECK_SOURCES="$(ECO_RTL_SOURCES)" \
	    CLOCK_DB=$(ECO_ROUTE_DB) FEED_DB=$(ECO_ROUTE_DB) PINS_LEF=$(ECO_VIEWS)/$(DESIGN_NAME).lef \
	    SPARE_DEF=$(ECO_FINAL_DEF) SPARE_CHAINS=$(ECO_ROUTE_DIR)/chains.txt \
	    VIEWS_DIR=$(ECO_VIEWS) VIEWS_DB=$(ECO_ROUTE_DB) VIEWS_GDS=$(ECO_FINAL_GDS) \
	    SIGNOFF_RUN=build/signoff/$(DESIGN_NAME)_eco
	$(MAKE) --no-print-directory slow-leakage REPORT_RUN=build/signoff/$(DESIGN_NAME)_eco \
	    REPORT_DIR=build/reports/eco LEAKAGE_VIEWS=$(ECO_VIEWS)

eco-views: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS) VIEWS_DB=$(ECO_ROUTE_DB) VIEWS_GDS=$(ECO_FINAL_GDS)

# Picture of the ECO region, new registers and new cells highlighted
ECO_PICTURE         = runs/eco_cells.jpg

eco-picture: $(ECO_FINAL_GDS)
	IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_CELLS=$(ECO_ROUTE_DIR)/eco_cells.txt \
	    IMAGE_BOUNDS=$(ECO_ROUTE_DIR)/eco_bounds.txt IMAGE_GROUPS="register logic" \
	    IMAGE_FILE=$(ECO_FINAL_DIR)/eco_cells.png IMAGE_WIDTH=900 \
	    $(VIEWER) -gui flow/reports/loop_image.tcl > $(ECO_FINAL_DIR)/eco_picture.log 2>&1 \
	    || (tail -20 $(ECO_FINAL_DIR)/eco_picture.log; exit 1)
	convert $(ECO_FINAL_DIR)/eco_cells.png -resize 600x -quality 80 $(ECO_PICTURE)
