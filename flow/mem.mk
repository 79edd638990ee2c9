# ------------------------------------------------------------------------------
# mem.mk    settings and targets of the derivative with 2048x64 buffers
# ------------------------------------------------------------------------------

# The derivative builds from the second ECO revision's sources with the paired
# buffer organization (rtl/paired), one 2048x64 SRAM per frame buffer, and is
# laid out with the same scripts in an outline of its own. Its settings below
# replace the base's when LEVEL is mem.
MEM_DIR                 = build/mem
MEM_SRC                 = $(MEM_DIR)/src
MEM_DESIGN              = $(MEM_SRC)/design.json
MEM_CONSTRAINTS         = $(wildcard constraints/mem/*.sdc)
MEM_SWAPS               = rtl/frame_buffer.sv=rtl/paired/frame_buffer.sv \
                          rtl/frame_position_counter.sv=rtl/paired/frame_position_counter.sv \
                          rtl/ifft_engine.sv=rtl/paired/ifft_engine.sv \
                          rtl/ifft_walker.sv=rtl/paired/ifft_walker.sv \
                          rtl/ifft_datapath.sv=rtl/paired/ifft_datapath.sv \
                          rtl/sram_1024x64.sv=rtl/sram_2048x64.sv
MEM_SRAMS               = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
MEM_RTL_FILES           = $(foreach file,$(BASE_RTL_FILES),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(MEM_SWAPS))),$(file)))

ifeq ($(LEVEL),mem)

SIGNOFF_CONFIG          = signoff/turtledove_exc_mem.toml
LEVEL_DIR               = $(MEM_DIR)
TRIAL_FEED_POINTS       = signoff/turtledove_exc_mem.feed.toml
SYNTH_BUILD             = $(MEM_DIR)/synth
CHECKS_DIR              = $(MEM_DIR)/checks
CI_DIR                  = $(MEM_DIR)/ci
LEVEL_SETTINGS          = flow/mem.mk

# ------------------------------------------------------------------------------
# Sources, SRAMs and constraints
# ------------------------------------------------------------------------------

RTL_SOURCES             = $(addprefix $(MEM_SRC)/,$(MEM_RTL_FILES))
export RTL_DIR          = $(MEM_SRC)/rtl
SRAMS                   = $(MEM_SRAMS)

FUNC_SDC                = constraints/mem/func.sdc
export FLOW_SDC         = constraints/mem/flow.sdc
LEVEL_CONSTRAINTS       = $(MEM_CONSTRAINTS)
export MODE_SDC_DIR     = constraints/mem
HANDOFF_LEVEL_SDC       = mem
HANDOFF_LEVEL_FILES     = func shift buffer_reads

$(RTL_SOURCES): $(MEM_DESIGN) ;

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline of specification section 16.5
export DIE_AREA         = 0 0 2481.60 1916.46
export CORE_AREA        = 10.08 11.34 2471.52 1905.12
export CORE_UTILIZATION = 53

export SRAM_ARRANGEMENT = two_rows
export SRAM_PLAN        = buf0_ram RM_IHPSG13_1P_2048x64_c2_bm_bist R0 \
                          buf1_ram RM_IHPSG13_1P_2048x64_c2_bm_bist R0 \
                          buf2_ram RM_IHPSG13_1P_2048x64_c2_bm_bist MX \
                          ref_ram  RM_IHPSG13_1P_1024x32_c2_bm_bist R0 \
                          fb_ram   RM_IHPSG13_1P_1024x32_c2_bm_bist MX

# No wire crosses between buf0 and buf1, which stand against the north edge,
# so their gap holds only the two halos.
export SRAM_COLUMN_GAP  = 20
export SOUTH_STRIP      = 150
export CAPTURE_GAP_MIN  = 100

# Pins of release 1.0, each kept within its segment between the macro edges
# along its die edge and out of the macros' halos (section 16.5)
export PIN_PLAN         = $(MEM_DIR)/floorplan/pins.txt
export PIN_KEEPOUT      = $(SRAM_HALO)
PIN_REFERENCE_PLAN      = flow/pins_1.0.txt
PIN_SEGMENTS_1_0        = west 11.34 158.76 495.22 805.14 1946.70; \
                          east 11.34 347.80 1606.50 1946.70; \
                          south 10.08 794.56 994.56 1779.04 2109.12 2525.76
PIN_SEGMENTS            = west 11.34 162.54 789.24 1277.64 1905.12; \
                          east 11.34 347.80 1564.92 1905.12; \
                          south 10.08 794.56 994.56 1779.04 2054.88 2471.52

LEF_PINS_FLAGS          = --signal-only

$(PIN_PLAN): $(PIN_REFERENCE_PLAN) flow/pin_map.py flow/mem.mk
	mkdir -p $(@D)
	python3 flow/pin_map.py --plan $(PIN_REFERENCE_PLAN) --die "$(wordlist 3,4,$(DIE_AREA))" \
	    --reference-segments "$(PIN_SEGMENTS_1_0)" --segments "$(PIN_SEGMENTS)" --keepout $(PIN_KEEPOUT) \
	    --output $@

# ------------------------------------------------------------------------------
# Estimates and extraction
# ------------------------------------------------------------------------------

export CUT_RESISTANCE_FROM_LEF = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The channel's registers are all gated, and the placer drew their gates
# east towards the enable logic, so the channel got no tap. The read
# registers of buf1 and buf2 then took their clock 0.7 ns after fb_ram's, on
# long gated nets, and the skew was 0.74 ns.
export GATE_REACH           = 60

# buf2_ram's clock pin joined a net driven by an sg13g2_buf_1, whose slew
# rose to 0.67 ns and made the stream registers on the same net the latest
# sinks, 0.78 ns after the mean. Each SRAM clock pin gets a buffer of its own
# at the pin and never joins a net of a weak driver, as in the speed grade.
export SRAM_JOIN_SKIPPED_DRIVERS = sg13g2_buf_1 sg13g2_buf_2
export SRAM_CLOCK_BUFFER    = sg13g2_buf_8
export SRAM_CLOCK_BUFFER_DELAY = 0.15

# With the base's lead of 0.25 ns ref_ram's clock came 0.45 ns before the
# mean and was the earliest sink, and the skew was 0.572 ns of 0.6. At 0.15 ns
# the skew is 0.300 ns. The buffer reads take two cycles and need no lead,
# and the capture SRAMs' one-cycle reads keep about 1 ns.
export SRAM_CLOCK_LEAD      = 0.15

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Counts of the greedy cover on the derivative's placement
export SPARE_DENSE_CLUSTERS  = 16
export SPARE_SPARSE_CLUSTERS = 34

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

LAYOUT_PICTURE          = runs/mem_layout.jpg

endif

# ------------------------------------------------------------------------------
# Sources of the second ECO revision with paired buffer words
# ------------------------------------------------------------------------------

# The copy differs from the second revision's in its design description,
# which names the paired frame buffer and IFFT, the 2048x64 wrapper and SRAM,
# and the derivative's functional constraints. The second revision's folders
# are named in a file read later, hence the second expansion.
.SECONDEXPANSION:
$(MEM_DESIGN): $$(ECO2_DESIGN) $(MEM_CONSTRAINTS) $(wildcard rtl/paired/*.sv) rtl/sram_2048x64.sv \
               flow/buffer_organization.py flow/mem.mk
	rm -rf $(MEM_SRC)
	mkdir -p $(MEM_DIR)
	cp -r $(ECO2_SRC) $(MEM_SRC)
	python3 flow/buffer_organization.py $(MEM_DESIGN) --folder $(ECO2_SRC) $(MEM_SRC) \
	    $(addprefix --swap ,$(MEM_SWAPS)) --macros $(MEM_SRAMS) --sdc constraints/mem/func.sdc

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: mem mem-source mem-checks mem-function
mem-source: $(MEM_DESIGN)

# Function checks of the derivative's sources. The target's name is its own,
# so that mem-% does not take it.
mem-function: mem-source
	$(MAKE) --no-print-directory LEVEL=mem reset-assertion
	signoff run signoff/$(DESIGN_NAME)_mem.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_DIR)/mem_function

# mem-TARGET builds TARGET of the derivative, for example mem-place.
mem: python-packages
	$(MAKE) --no-print-directory LEVEL=mem gds views timing check

MEM_REPORTS             = REPORT_RUN=build/signoff/$(DESIGN_NAME)_mem REPORT_DIR=build/reports/mem

mem-checks:
	$(MAKE) --no-print-directory -k LEVEL=mem own-checks
	$(MAKE) --no-print-directory LEVEL=mem $(MEM_REPORTS) loop-timing
	$(MAKE) --no-print-directory LEVEL=mem $(MEM_REPORTS) worst-paths
	$(MAKE) --no-print-directory LEVEL=mem $(MEM_REPORTS) slow-leakage

mem-%: python-packages
	$(MAKE) --no-print-directory LEVEL=mem $*
