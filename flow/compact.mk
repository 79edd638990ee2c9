# ------------------------------------------------------------------------------
# compact.mk    settings and targets of the compact derivative
# ------------------------------------------------------------------------------

# The derivative builds from the base's synthesized netlist with the same
# scripts. Its settings below replace the base's when LEVEL is compact, and
# every other setting stays the base's.
COMPACT_DIR             = build/compact

ifeq ($(LEVEL),compact)

SIGNOFF_CONFIG          = signoff/turtledove_exc_compact.toml
LEVEL_DIR               = $(COMPACT_DIR)
CHECKS_DIR              = $(COMPACT_DIR)/checks
CI_DIR                  = $(COMPACT_DIR)/ci
TRIAL_FEED_POINTS       = signoff/turtledove_exc_compact.feed.toml

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline of specification section 14.1
export DIE_AREA         = 0 0 2329.92 1799.28
export CORE_AREA        = 10.08 11.34 2319.84 1787.94
export CORE_UTILIZATION = 62.35

export SOUTH_STRIP      = 120
export CAPTURE_GAP_MIN  = 100

# Pins of release 1.0, each kept within its segment between the macro edges
# along its die edge and out of the macros' halos (section 14.6)
export PIN_PLAN         = $(COMPACT_DIR)/floorplan/pins.txt
export PIN_KEEPOUT      = $(SRAM_HALO)
PIN_REFERENCE_PLAN      = flow/pins_1.0.txt
PIN_SEGMENTS_1_0        = west 11.34 158.76 495.22 805.14 1141.60 1606.50 1942.96 1946.70; \
                          east 11.34 347.80 1606.50 1946.70; \
                          south 10.08 794.56 994.56 1779.04 2109.12 2525.76
PIN_SEGMENTS            = west 11.34 128.52 464.98 721.98 1058.44 1447.74 1784.20 1787.94; \
                          east 11.34 347.80 1447.74 1787.94; \
                          south 10.08 794.56 994.56 1779.04 1903.20 2319.84

# The abstract's signal pins must equal the mapped plan shape for shape. Its
# supply straps follow the new width.
LEF_PINS_FLAGS          = --signal-only

$(PIN_PLAN): $(PIN_REFERENCE_PLAN) flow/pin_map.py flow/compact.mk
	mkdir -p $(@D)
	python3 flow/pin_map.py --plan $(PIN_REFERENCE_PLAN) --die "$(wordlist 3,4,$(DIE_AREA))" \
	    --reference-segments "$(PIN_SEGMENTS_1_0)" --segments "$(PIN_SEGMENTS)" --keepout $(PIN_KEEPOUT) \
	    --output $@

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The east holds its own logic at a higher density. At the base's margin of
# 0.10 its tables spilled into the south strip, whose only way north is the
# strip beside fb_ram, and global routing overflowed there.
export PLACE_DENSITY_MARGIN = 0.15

# ------------------------------------------------------------------------------
# Estimates and extraction
# ------------------------------------------------------------------------------

# Released with the platform's cut resistance, which it keeps so that its
# layout rebuilds as released.
export CUT_RESISTANCE_FROM_LEF = 0

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

# The spare registers stay sinks of the tree builder. Joined after the tree
# (SPARE_CLOCKS_AFTER_TREE), they saved 0.17 mW of clock power but the tree
# built without them had 0.585 to 0.609 ns of skew against 0.483 ns
# (release 1.3 record, section 4).
export SPARE_CLOCKS_AFTER_TREE = 0

# The flow's routed timing read 0.14 ns more setup slack on the stream input
# paths than sign-off's, so setup is repaired once more after routing.
export ROUTE_SETUP_MARGIN   = 0.25

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

LAYOUT_PICTURE          = runs/compact_layout.jpg

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Counts of the greedy cover on the derivative's placement (section 14.9)
export SPARE_DENSE_CLUSTERS  = 13
export SPARE_SPARSE_CLUSTERS = 30

endif

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# compact-TARGET builds TARGET of the derivative, for example compact-place.
.PHONY: compact
compact: python-packages
	$(MAKE) --no-print-directory LEVEL=compact gds views timing check

# Own checks of the derivative, with its loop report and worst paths from its
# sign-off run
COMPACT_REPORTS         = REPORT_RUN=build/signoff/$(DESIGN_NAME)_compact REPORT_DIR=build/reports/compact

.PHONY: compact-checks
compact-checks:
	$(MAKE) --no-print-directory -k LEVEL=compact own-checks
	$(MAKE) --no-print-directory LEVEL=compact $(COMPACT_REPORTS) loop-timing
	$(MAKE) --no-print-directory LEVEL=compact $(COMPACT_REPORTS) worst-paths
	$(MAKE) --no-print-directory LEVEL=compact $(COMPACT_REPORTS) slow-leakage

compact-%: python-packages
	$(MAKE) --no-print-directory LEVEL=compact $*
