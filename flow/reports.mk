# ------------------------------------------------------------------------------
# reports.mk    own timing and placement reports on a sign-off run
# ------------------------------------------------------------------------------

REPORT_RUN         ?= build/signoff/$(DESIGN_NAME)
REPORT_DIR         ?= build/reports
REPORT_SCRIPTS      = flow/reports
REPORT_PICTURE      = runs/loop_region.jpg

SLOW_CORNER         = slow_1p08V_125C
FAST_CORNER         = fast_1p32V_m40C
SLOW_CORNER_LIBS    = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
FAST_CORNER_LIBS    = $(FAST_LIB) $(MACRO_FAST_LIBS)

.PHONY: reports loop-timing port-timing hold-classes loop-region ir-summary report-picture power-groups worst-paths spare-power slow-leakage \
        clock-tree-compare path-classes congestion-map

reports: loop-timing port-timing hold-classes loop-region ir-summary power-groups worst-paths

# $(call run_report,SCRIPT,MODE,CORNER,LIBRARIES,LOG,EXTRA)
define run_report
	mkdir -p $(REPORT_DIR)
	REPORT_RUN=$(REPORT_RUN) REPORT_DIR=$(REPORT_DIR) REPORT_MODE=$(2) REPORT_CORNER=$(3) \
	    REPORT_LIBS="$(4)" $(6) $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/$(5).log $(REPORT_SCRIPTS)/$(1).tcl
	! grep -E '$(LAYOUT_LOG_FAILURES)' $(REPORT_DIR)/$(5).log
endef

# ------------------------------------------------------------------------------
# Adaptation loop
# ------------------------------------------------------------------------------

loop-timing:
	$(call run_report,loop_timing,func,$(SLOW_CORNER),$(SLOW_CORNER_LIBS),loop_timing_$(SLOW_CORNER),REPORT_SIDES="max min")
	$(call run_report,loop_timing,func,$(FAST_CORNER),$(FAST_CORNER_LIBS),loop_timing_$(FAST_CORNER),REPORT_SIDES=min)

# The viewer draws highlights only in its own window, so the picture is
# taken with -gui on the offscreen platform.
loop-region:
	$(call run_report,loop_region,func,$(SLOW_CORNER),$(SLOW_CORNER_LIBS),loop_region)
	IMAGE_DEF=$(REPORT_RUN)/layout/final.def IMAGE_CELLS=$(REPORT_DIR)/loop_cells.txt \
	    IMAGE_BOUNDS=$(REPORT_DIR)/loop_bounds.txt IMAGE_GROUPS="loop_register table logic" IMAGE_FILE=$(REPORT_DIR)/loop_region.png IMAGE_WIDTH=900 \
	    $(VIEWER) -gui $(REPORT_SCRIPTS)/loop_image.tcl > $(REPORT_DIR)/loop_image.log 2>&1 \
	    || (tail -20 $(REPORT_DIR)/loop_image.log; exit 1)

# The committed picture is a small JPEG of the full-size view
report-picture: loop-region
	convert $(REPORT_DIR)/loop_region.png -resize 600x -quality 80 $(REPORT_PICTURE)

# ------------------------------------------------------------------------------
# Ports, hold classes and IR drop
# ------------------------------------------------------------------------------

port-timing:
	$(call run_report,port_timing,func,$(SLOW_CORNER),$(SLOW_CORNER_LIBS),port_timing_func_$(SLOW_CORNER))
	$(call run_report,port_timing,func,$(FAST_CORNER),$(FAST_CORNER_LIBS),port_timing_func_$(FAST_CORNER))
	$(call run_report,port_timing,shift,$(SLOW_CORNER),$(SLOW_CORNER_LIBS),port_timing_shift_$(SLOW_CORNER))
	$(call run_report,port_timing,shift,$(FAST_CORNER),$(FAST_CORNER_LIBS),port_timing_shift_$(FAST_CORNER))

hold-classes:
	$(call run_report,hold_classes,func,$(FAST_CORNER),$(FAST_CORNER_LIBS),hold_classes_func_$(FAST_CORNER))
	$(call run_report,hold_classes,shift,$(FAST_CORNER),$(FAST_CORNER_LIBS),hold_classes_shift_$(FAST_CORNER))

ir-summary:
	mkdir -p $(REPORT_DIR)
	python3 $(REPORT_SCRIPTS)/ir_summary.py $(REPORT_RUN) $(REPORT_DIR)/ir_summary.rpt

# ------------------------------------------------------------------------------
# Power by class and unit
# ------------------------------------------------------------------------------

power-groups:
	mkdir -p $(REPORT_DIR)
	python3 $(REPORT_SCRIPTS)/power_groups.py $(REPORT_RUN) --output $(REPORT_DIR)/power_groups.rpt

# ------------------------------------------------------------------------------
# Worst path of each check class
# ------------------------------------------------------------------------------

worst-paths:
	mkdir -p $(REPORT_DIR)
	python3 $(REPORT_SCRIPTS)/worst_paths.py $(REPORT_RUN) > $(REPORT_DIR)/worst_paths.rpt \
	    || (cat $(REPORT_DIR)/worst_paths.rpt; exit 1)
	cat $(REPORT_DIR)/worst_paths.rpt


# ------------------------------------------------------------------------------
# Clock trees of two routed builds
# ------------------------------------------------------------------------------

TREE_BEFORE        ?= build/flow/final/$(DESIGN_NAME).def
TREE_AFTER         ?= build/compact/final/$(DESIGN_NAME).def
TREE_POWER         ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv build/signoff/$(DESIGN_NAME)_compact/power/instances.tsv
TREE_LABELS        ?= base compact

clock-tree-compare:
	mkdir -p $(REPORT_DIR)
	python3 $(REPORT_SCRIPTS)/clock_tree_compare.py $(TREE_BEFORE) $(TREE_AFTER) \
	    $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) --labels $(TREE_LABELS) \
	    $(if $(TREE_POWER),--power $(TREE_POWER)) > $(REPORT_DIR)/clock_tree_compare.rpt \
	    || (cat $(REPORT_DIR)/clock_tree_compare.rpt; exit 1)
	sed -n '/Clock trees/,/conv_clk  clock nets/p' $(REPORT_DIR)/clock_tree_compare.rpt

# ------------------------------------------------------------------------------
# Worst path of each class on a layout stage
# ------------------------------------------------------------------------------

# CLASS_STAGE is place, cts or grt of the level's build folder.
CLASS_STAGE        ?= place
CLASS_DIR           = $(LEVEL_DIR)/$(CLASS_STAGE)

path-classes:
	for mode in func shift; do \
	    CLASS_DB=$(CLASS_DIR)/$(DESIGN_NAME).odb CLASS_MODE=$$mode CLASS_REPORT=$(CLASS_DIR)/path_classes_$$mode.rpt \
	    CLASS_PARASITICS=$(if $(filter grt,$(CLASS_STAGE)),global_routing,placement) \
	    CLASS_CLOCK_TREE=$(if $(filter place,$(CLASS_STAGE)),0,1) \
	    $(LAYOUT) $(LAYOUT_LOG) $(CLASS_DIR)/path_classes_$$mode.log $(REPORT_SCRIPTS)/path_classes.tcl > /dev/null \
	    || (tail -20 $(CLASS_DIR)/path_classes_$$mode.log; exit 1); \
	    ! grep -E '$(LAYOUT_LOG_FAILURES)' $(CLASS_DIR)/path_classes_$$mode.log || exit 1; \
	done
	cat $(CLASS_DIR)/path_classes_func.rpt $(CLASS_DIR)/path_classes_shift.rpt

# ------------------------------------------------------------------------------
# Routing congestion map of a global route
# ------------------------------------------------------------------------------

# The router's usage is not kept in the stage's database, so the global route
# is redone from the clock tree stage with the stage's layers and adjustments.
# MAP_STAGE names the route that the map stands for.
MAP_STAGE          ?= grt
MAP_DIR             = $(LEVEL_DIR)/$(MAP_STAGE)_map
MAP_INPUT           = $(LEVEL_DIR)/cts/$(DESIGN_NAME)

congestion-map:
	mkdir -p $(MAP_DIR)
	CONGESTION_DB=$(MAP_INPUT).odb CONGESTION_GUIDES=$(MAP_DIR)/route.guide \
	    CONGESTION_REPORT=$(MAP_DIR)/congestion.rpt CONGESTION_GRID=$(MAP_DIR)/gcells.txt \
	    $(LAYOUT) $(LAYOUT_LOG) $(MAP_DIR)/congestion_guides.log $(REPORT_SCRIPTS)/congestion_guides.tcl > /dev/null \
	    || (tail -20 $(MAP_DIR)/congestion_guides.log; exit 1)
	! grep -E '$(LAYOUT_LOG_FAILURES)' $(MAP_DIR)/congestion_guides.log
	python3 $(REPORT_SCRIPTS)/congestion_map.py $(MAP_DIR)/route.guide $(MAP_INPUT).def $(MAP_DIR)/congestion.rpt \
	    --grid $(MAP_DIR)/gcells.txt --tech-lef $(TECH_LEF) $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) \
	    --adjust Metal2=$(GRT_ADJUST_METAL2) --adjust Metal3=$(GRT_ADJUST_METAL3) \
	    --adjust Metal4=$(GRT_ADJUST_UPPER) --adjust Metal5=$(GRT_ADJUST_UPPER) \
	    --image $(MAP_DIR)/congestion.jpg --width 800 > $(MAP_DIR)/congestion_map.rpt \
	    || (cat $(MAP_DIR)/congestion_map.rpt; exit 1)
	cat $(MAP_DIR)/congestion_map.rpt

# ------------------------------------------------------------------------------
# Spare set power by cell type and pin
# ------------------------------------------------------------------------------

spare-power:
	mkdir -p $(REPORT_DIR)
	python3 $(REPORT_SCRIPTS)/spare_power.py $(REPORT_RUN) --liberty $(TYPICAL_LIB) --output $(REPORT_DIR)/spare_power.rpt

# ------------------------------------------------------------------------------
# Leakage at the slow corner
# ------------------------------------------------------------------------------

LEAKAGE_VIEWS      ?= $(LEVEL_DIR)/views

slow-leakage:
	mkdir -p $(REPORT_DIR)
	LEAKAGE_LIBS="$(SLOW_CORNER_LIBS)" LEAKAGE_NETLIST=$(LEAKAGE_VIEWS)/$(DESIGN_NAME).pg.v LEAKAGE_TOP=$(DESIGN_NAME) \
	    LEAKAGE_CORNER=$(SLOW_CORNER) LEAKAGE_REPORT=$(REPORT_DIR)/leakage_$(SLOW_CORNER).txt \
	    $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/leakage_$(SLOW_CORNER).log flow/reports/leakage.tcl > /dev/null \
	    || (tail -5 $(REPORT_DIR)/leakage_$(SLOW_CORNER).log; exit 1)
	cat $(REPORT_DIR)/leakage_$(SLOW_CORNER).txt
