# ------------------------------------------------------------------------------
# backend.mk    scan stitching, clock tree, routing and GDS stages
# ------------------------------------------------------------------------------

# This file is read ahead of the Makefile's own rules, so it names the stage
# paths in full and keeps the Makefile's first target as the default.
.DEFAULT_GOAL := all

STAGES              = $(LEVEL_DIR)
PLACED_DB           = $(STAGES)/place/$(DESIGN_NAME).odb

export STITCH_DB    = $(STAGES)/stitch/$(DESIGN_NAME).odb
export CTS_DB       = $(STAGES)/cts/$(DESIGN_NAME).odb
export GRT_DB       = $(STAGES)/grt/$(DESIGN_NAME).odb
export ROUTE_DB     = $(STAGES)/route/$(DESIGN_NAME).odb
FINAL_DIR           = $(STAGES)/final
FINAL_DEF           = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS           = $(FINAL_DIR)/$(DESIGN_NAME).gds
LAYOUT_SDC          = $(wildcard constraints/*.sdc) $(LEVEL_CONSTRAINTS)

LAYOUT_IMAGE        = $(FINAL_DIR)/layout.png
LAYOUT_PICTURE     ?= runs/layout.jpg

STREAM              = klayout -zz
VIEWER              = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: stitch cts grt route gds picture

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

export SPARE_DB     = $(STAGES)/spares/$(DESIGN_NAME).odb
export SPARE_PLAN   = $(STAGES)/spares/plan.txt

.PHONY: spares
spares: $(SPARE_DB)

$(SPARE_PLAN): $(PLACED_DB) flow/spare_plan.py flow/config.mk | python-packages
	mkdir -p $(@D)
	python3 flow/spare_plan.py --def $(STAGES)/place/$(DESIGN_NAME).def --lef $(MACRO_LEFS) \
	    --dense $(SPARE_DENSE_CLUSTERS) --sparse $(SPARE_SPARSE_CLUSTERS) --out $@ > $(@D)/plan.log 2>&1 \
	    || (cat $(@D)/plan.log; exit 1)
	cat $(@D)/plan.log

$(SPARE_DB): $(SPARE_PLAN) flow/spares.tcl
	$(call run_layout,spares)

# ------------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------------

stitch: $(STITCH_DB)

$(STITCH_DB): $(SPARE_DB) flow/scan_stitch.tcl flow/config.mk
	$(call run_layout,scan_stitch)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(CTS_DB)

$(CTS_DB): $(STITCH_DB) flow/clock_tree.tcl flow/corners.tcl flow/timing_reports.tcl flow/config.mk $(LAYOUT_SDC)
	$(call run_layout,clock_tree)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

grt: $(GRT_DB)
route: $(ROUTE_DB)

$(GRT_DB): $(CTS_DB) flow/global_route.tcl flow/timing_reports.tcl $(LAYOUT_SDC)
	$(call run_layout,global_route)

$(ROUTE_DB): $(GRT_DB) flow/detail_route.tcl flow/hold_trade.tcl flow/timing_reports.tcl $(LAYOUT_SDC)
	$(call run_layout,detail_route)

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

gds: $(FINAL_GDS)
picture: $(LAYOUT_PICTURE)

$(FINAL_GDS): $(ROUTE_DB) flow/stream_gds.py
	mkdir -p $(@D)
	cp $(STAGES)/route/$(DESIGN_NAME).def $(FINAL_DEF)
	cp $(STAGES)/route/$(DESIGN_NAME).v $(FINAL_DIR)/$(DESIGN_NAME).v
	$(STREAM) -r flow/stream_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd cell_gds="$(SC_GDS) $(MACRO_GDS)" > $(FINAL_DIR)/stream_gds.log 2>&1 \
	    || (tail -20 $(FINAL_DIR)/stream_gds.log; exit 1)

$(LAYOUT_IMAGE): $(FINAL_GDS) flow/layout_image.tcl
	IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_WIDTH=1200 \
	    $(VIEWER) flow/layout_image.tcl > $(FINAL_DIR)/layout_image.log 2>&1 \
	    || (tail -20 $(FINAL_DIR)/layout_image.log; exit 1)

# The committed picture is a small JPEG of the full-size view
$(LAYOUT_PICTURE): $(LAYOUT_IMAGE)
	convert $< -resize 800x -quality 85 $@
