# ------------------------------------------------------------------------------
# eco2.mk    successor-hold revision on spare cells, metal only
# ------------------------------------------------------------------------------

ECO2_DIR            = build/eco2
ECO2_SRC            = $(ECO2_DIR)/src
ECO2_PATCHES        = $(sort $(wildcard eco/successor-hold/*.patch))
ECO2_DESIGN         = $(ECO2_SRC)/design.json

# Vectors that the twice-patched reference model writes into the copy
ECO2_CASES         ?= unit_loop registers registers_4to1 two_blocks core_reset conv_reset

.PHONY: eco2-source eco2-synth eco2-unit eco2-function

# ------------------------------------------------------------------------------
# Patched copy of the ECO revision's sources
# ------------------------------------------------------------------------------

eco2-source: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(ECO_DESIGN) $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	! find $(ECO2_SRC) -name '*.rej' -o -name '*.orig' | grep .
	if [ -n "$(ECO2_CASES)" ]; then \
	    cd $(ECO2_SRC) && python3 model/gen_vectors.py $(ECO2_CASES); \
	fi
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the twice-patched RTL
# ------------------------------------------------------------------------------

ECO2_RTL_SOURCES    = $(addprefix $(ECO2_SRC)/,$(RTL_SOURCES))
ECO2_SYNTH_NETLIST  = $(ECO2_DIR)/synth/$(DESIGN_NAME).v

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_NETLIST): $(ECO2_DESIGN) $(CONSTRAINTS) tools/synth.tcl flow/config.mk
	mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_DIR=$(@D) SYNTH_SOURCES="$(ECO2_RTL_SOURCES)" \
	    SYNTH_STAGES=$(@D)/stages $(SYNTHESIS) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)

# ------------------------------------------------------------------------------
# Loop unit testbench and function checks
# ------------------------------------------------------------------------------

ECO2_UNIT_DIR       = $(ECO2_DIR)/unit

eco2-unit: $(ECO2_DESIGN)
	@mkdir -p $(ECO2_UNIT_DIR)
	@failed=0; \
	$(foreach run,$(ECO_UNIT_RUNS),$(call eco_unit_run,$(run),$(ECO2_SRC),$(ECO2_UNIT_DIR))) \
	exit $$failed

eco2-function: eco2-source
	$(MAKE) --no-print-directory reset-assertion RESET_CHECK_SOURCES="$(ECO2_RTL_SOURCES)" CHECKS=$(ECO2_CHECKS)
	signoff run signoff/$(DESIGN_NAME)_eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_DIR)/eco2_function

# ------------------------------------------------------------------------------
# Metal-only change on the routed ECO revision
# ------------------------------------------------------------------------------

ECO2_ROUTE_DIR      = $(ECO2_DIR)/route
ECO2_EDITS          = $(ECO2_ROUTE_DIR)/edits.txt
ECO2_NETS           = $(ECO2_ROUTE_DIR)/nets.txt
ECO2_USED           = $(ECO2_ROUTE_DIR)/used_spares.txt
ECO2_PATCHED_DEF    = $(ECO2_ROUTE_DIR)/patched.def
ECO2_ROUTED_DEF     = $(ECO2_ROUTE_DIR)/routed_nets.def
ECO2_SPLICED_DEF    = $(ECO2_ROUTE_DIR)/spliced.def
ECO2_ROUTE_DB       = $(ECO2_ROUTE_DIR)/$(DESIGN_NAME).odb
ECO2_FINAL_DIR      = $(ECO2_DIR)/final
ECO2_FINAL_DEF      = $(ECO2_FINAL_DIR)/$(DESIGN_NAME).def
ECO2_FINAL_GDS      = $(ECO2_FINAL_DIR)/$(DESIGN_NAME).gds

.PHONY: eco2-patch eco2-route eco2-gds

eco2-patch: $(ECO2_EDITS)
eco2-route: $(ECO2_ROUTE_DB)
eco2-gds: $(ECO2_FINAL_GDS)

$(ECO2_EDITS) $(ECO2_NETS) $(ECO2_USED) &: $(ECO2_SYNTH_NETLIST) $(ECO_ROUTE_DB) flow/spare_patch.py flow/eco_patch.py | python-packages
	mkdir -p $(ECO2_ROUTE_DIR)
	python3 flow/spare_patch.py --liberty $(SLOW_LIB) --base $(ECO_ROUTE_DIR)/$(DESIGN_NAME).v \
	    --patched $(ECO2_SYNTH_NETLIST) --def $(ECO_ROUTE_DIR)/$(DESIGN_NAME).def \
	    --edits $(ECO2_EDITS) --nets $(ECO2_NETS) --used $(ECO2_USED) > $(ECO2_ROUTE_DIR)/patch.log 2>&1 \
	    || (tail -20 $(ECO2_ROUTE_DIR)/patch.log; exit 1)
	cat $(ECO2_ROUTE_DIR)/patch.log

$(ECO2_PATCHED_DEF): $(ECO2_EDITS) $(ECO2_NETS) flow/eco2_edit.tcl
	STAGE_DIR=$(ECO2_ROUTE_DIR) ECO2_BASE_DB=$(ECO_ROUTE_DB) ECO2_EDITS=$(ECO2_EDITS) ECO2_NETS=$(ECO2_NETS) \
	    $(LAYOUT) $(LAYOUT_LOG) $(ECO2_ROUTE_DIR)/eco2_edit.log flow/eco2_edit.tcl
	! grep -E '$(LAYOUT_LOG_FAILURES)|ECO-FAIL' $(ECO2_ROUTE_DIR)/eco2_edit.log

$(ECO2_ROUTED_DEF): $(ECO2_PATCHED_DEF) flow/eco2_route.tcl
	STAGE_DIR=$(ECO2_ROUTE_DIR) ECO2_NETS=$(ECO2_NETS) ECO2_USED=$(ECO2_USED) \
	    $(LAYOUT) $(LAYOUT_LOG) $(ECO2_ROUTE_DIR)/eco2_route.log flow/eco2_route.tcl
	! grep -E '$(LAYOUT_LOG_FAILURES)|ECO-FAIL' $(ECO2_ROUTE_DIR)/eco2_route.log

# A violation left by the route is given a second pass on the spliced result,
# which holds every other net and routes again the nets that the violations
# name, where their wires lie below Metal4; the others stay held
$(ECO2_SPLICED_DEF): $(ECO2_ROUTED_DEF) flow/def_splice.py flow/eco2_route.tcl
	rm -f $(ECO2_ROUTE_DIR)/*_second* $(ECO2_ROUTE_DIR)/second_nets.txt
	python3 flow/def_splice.py --patched $(ECO2_PATCHED_DEF) --routed $(ECO2_ROUTED_DEF) \
	    --nets $(ECO2_NETS) --nets $(ECO2_ROUTE_DIR)/nearby_nets.txt --out $(ECO2_ROUTE_DIR)/spliced_first.def
	if grep -q '^violation type' $(ECO2_ROUTE_DIR)/route_drc.rpt; then \
	    grep -o 'net:[^ ]*' $(ECO2_ROUTE_DIR)/route_drc.rpt | sed 's/^net://; s/$$/ again/' | sort -u \
	        > $(ECO2_ROUTE_DIR)/second_nets.txt; \
	    STAGE_DIR=$(ECO2_ROUTE_DIR) ECO2_NETS=$(ECO2_ROUTE_DIR)/second_nets.txt ECO2_SECOND_PASS=1 \
	        $(LAYOUT) $(LAYOUT_LOG) $(ECO2_ROUTE_DIR)/eco2_route_second.log flow/eco2_route.tcl || exit 1; \
	    ! grep -E '$(LAYOUT_LOG_FAILURES)|ECO-FAIL' $(ECO2_ROUTE_DIR)/eco2_route_second.log || exit 1; \
	    ! grep -q '^violation type' $(ECO2_ROUTE_DIR)/route_drc_second.rpt || exit 1; \
	    python3 flow/def_splice.py --patched $(ECO2_ROUTE_DIR)/spliced_first.def \
	        --routed $(ECO2_ROUTE_DIR)/routed_nets_second.def --nets $(ECO2_ROUTE_DIR)/routed_names_second.txt --out $@; \
	else \
	    cp $(ECO2_ROUTE_DIR)/spliced_first.def $@; \
	fi

$(ECO2_ROUTE_DB): $(ECO2_SPLICED_DEF) flow/eco2_final.tcl $(LAYOUT_SDC)
	STAGE_DIR=$(ECO2_ROUTE_DIR) $(LAYOUT) $(LAYOUT_LOG) $(ECO2_ROUTE_DIR)/eco2_final.log flow/eco2_final.tcl
	! grep -E '$(LAYOUT_LOG_FAILURES)|ECO-FAIL' $(ECO2_ROUTE_DIR)/eco2_final.log
	faults=$$(sed -n 's/^wiring faults \([0-9]*\)$$/\1/p' $(ECO2_ROUTE_DIR)/eco2_final.log); \
	loops=$$(grep -c '^Loop ' $(ECO2_ROUTE_DIR)/eco2_final.log); \
	test -n "$$faults" && test "$$faults" -eq "$$loops" \
	    || (echo "ECO-FAIL $$faults wiring faults, $$loops of them loops"; exit 1)
	cp $(ECO_ROUTE_DIR)/chains.txt $(ECO2_ROUTE_DIR)/chains.txt
	cat $(ECO2_ROUTE_DIR)/eco2.rpt $(ECO2_ROUTE_DIR)/summary.rpt

$(ECO2_FINAL_GDS): $(ECO2_ROUTE_DB) flow/stream_gds.py
	mkdir -p $(@D)
	cp $(ECO2_ROUTE_DIR)/$(DESIGN_NAME).def $(ECO2_FINAL_DEF)
	cp $(ECO2_ROUTE_DIR)/$(DESIGN_NAME).v $(ECO2_FINAL_DIR)/$(DESIGN_NAME).v
	$(STREAM) -r flow/stream_gds.py -rd def_file=$(ECO2_FINAL_DEF) -rd gds_file=$@ \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd cell_gds="$(SC_GDS) $(MACRO_GDS)" > $(ECO2_FINAL_DIR)/stream_gds.log 2>&1 \
	    || (tail -20 $(ECO2_FINAL_DIR)/stream_gds.log; exit 1)

# ------------------------------------------------------------------------------
# Equivalence, own checks and views
# ------------------------------------------------------------------------------

ECO2_EQUIV_DIR      = $(ECO2_DIR)/equiv
ECO2_CHECKS         = $(ECO2_DIR)/checks
ECO2_VIEWS          = $(ECO2_DIR)/views

.PHONY: eco2-equiv eco2-checks eco2-views

eco2-equiv: $(ECO2_SYNTH_NETLIST) $(ECO2_ROUTE_DB)
	rm -rf $(ECO2_EQUIV_DIR)
	mkdir -p $(ECO2_EQUIV_DIR)/synthesis $(ECO2_EQUIV_DIR)/placement
	python3 flow/checks/remove_ports.py $(ECO2_SYNTH_NETLIST) $(ECO2_EQUIV_DIR)/synthesis/$(DESIGN_NAME).v scan_out
	python3 flow/checks/spare_netlist.py $(ECO2_ROUTE_DIR)/$(DESIGN_NAME).v $(ECO2_EQUIV_DIR)/spares_resolved.v --used $(ECO2_USED)
	python3 flow/checks/remove_ports.py $(ECO2_EQUIV_DIR)/spares_resolved.v $(ECO2_EQUIV_DIR)/placement/$(DESIGN_NAME).v scan_out
	EQUIV_DIR=$(ECO2_EQUIV_DIR) EQUIV_SOURCES="$(ECO2_RTL_SOURCES)" EQUIV_STAGES=$(ECO2_DIR)/synth/stages \
	    EQUIV_SYNTH_NETLIST=$(ECO2_EQUIV_DIR)/synthesis/$(DESIGN_NAME).v \
	    EQUIV_NETLIST=$(ECO2_EQUIV_DIR)/placement/$(DESIGN_NAME).v \
	    EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_RESETS="$(RESET_LEVELS)" EQUIV_HELD="scan_en=0" \
	    EQUIV_REMOVED_PORTS=scan_out EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) $(EQUIVALENCE)

# The base's own checks on the changed layout, with the used spares allowed
eco2-checks: $(ECO2_ROUTE_DB)
	$(MAKE) --no-print-directory -k own-checks CHECKS=$(ECO2_CHECKS) \
	    SCAN_NETLIST=$(ECO2_ROUTE_DIR)/$(DESIGN_NAME).v SCAN_CHAIN_FILE=$(ECO2_ROUTE_DIR)/chains.txt \
	    XCHECK_NETLISTS="$(ECO2_SYNTH_NETLIST) $(ECO2_ROUTE_DIR)/$(DESIGN_NAME).v" \
	    RESET_CHECK_SOURCES="$(ECO2_RTL_SOURCES)" \
	    CLOCK_DB=$(ECO2_ROUTE_DB) FEED_DB=$(ECO2_ROUTE_DB) PINS_LEF=$(ECO2_VIEWS)/$(DESIGN_NAME).lef \
	    SPARE_DEF=$(ECO2_FINAL_DEF) SPARE_CHAINS=$(ECO2_ROUTE_DIR)/chains.txt SPARE_USED=$(ECO2_USED) \
	    VIEWS_DIR=$(ECO2_VIEWS) VIEWS_DB=$(ECO2_ROUTE_DB) VIEWS_GDS=$(ECO2_FINAL_GDS) \
	    SIGNOFF_RUN=build/signoff/$(DESIGN_NAME)_eco2
	$(MAKE) --no-print-directory slow-leakage REPORT_RUN=build/signoff/$(DESIGN_NAME)_eco2 \
	    REPORT_DIR=build/reports/eco2 LEAKAGE_VIEWS=$(ECO2_VIEWS)

eco2-views: $(ECO2_FINAL_GDS)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO2_VIEWS) VIEWS_DB=$(ECO2_ROUTE_DB) VIEWS_GDS=$(ECO2_FINAL_GDS)

# Picture of the spare clusters over the whole core, the used spares apart
SPARE_PICTURE       = runs/spare_cells.jpg

.PHONY: eco2-picture

eco2-picture: $(ECO2_FINAL_GDS)
	awk '/^COMPONENTS/, /^END COMPONENTS/ {if ($$1 == "-" && $$2 ~ /^spare_/) print $$2}' $(ECO2_FINAL_DEF) \
	    | awk 'NR == FNR {used[$$1] = 1; next} \
	           {group = ($$1 ~ /^spare_dense_/) ? "dense" : "sparse"; if ($$1 in used) group = "used"; print group, $$1}' \
	        $(ECO2_USED) - > $(ECO2_FINAL_DIR)/spare_cells.txt
	echo "area 0 0 2535.84 1958.04" > $(ECO2_FINAL_DIR)/spare_bounds.txt
	IMAGE_DEF=$(ECO2_FINAL_DEF) IMAGE_CELLS=$(ECO2_FINAL_DIR)/spare_cells.txt \
	    IMAGE_BOUNDS=$(ECO2_FINAL_DIR)/spare_bounds.txt IMAGE_GROUPS="dense sparse used" \
	    IMAGE_FILE=$(ECO2_FINAL_DIR)/spare_cells.png IMAGE_WIDTH=1200 \
	    $(VIEWER) -gui flow/reports/loop_image.tcl > $(ECO2_FINAL_DIR)/spare_picture.log 2>&1 \
	    || (tail -20 $(ECO2_FINAL_DIR)/spare_picture.log; exit 1)
	convert $(ECO2_FINAL_DIR)/spare_cells.png -resize 800x -quality 85 $(SPARE_PICTURE)
