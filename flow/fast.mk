# ------------------------------------------------------------------------------
# fast.mk    settings and targets of the 120.96 MHz speed grade
# ------------------------------------------------------------------------------

# The speed grade is synthesized from the second ECO revision's sources at the
# shorter period, and laid out in the base's outline with the same scripts.
# Its settings below replace the base's when LEVEL is fast.
FAST_DIR                = build/fast
FAST_SRC                = $(FAST_DIR)/src
FAST_DESIGN             = $(FAST_SRC)/design.json
FAST_PERIOD             = 8.267
FAST_REGISTERS_CONV_NS  = 28.160
FAST_CAPACITY_CONV_NS   = 23.674
FAST_CONSTRAINTS        = $(wildcard constraints/fast/*.sdc)
BASE_RTL_FILES          = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ifeq ($(LEVEL),fast)

SIGNOFF_CONFIG          = signoff/turtledove_exc_fast.toml
LEVEL_DIR               = $(FAST_DIR)
SYNTH_BUILD             = $(FAST_DIR)/synth
CHECKS_DIR              = $(FAST_DIR)/checks
CI_DIR                  = $(FAST_DIR)/ci
LEVEL_SETTINGS          = flow/fast.mk

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

RTL_SOURCES             = $(addprefix $(FAST_SRC)/,$(BASE_RTL_FILES))
export RTL_DIR          = $(FAST_SRC)/rtl

FUNC_SDC                = constraints/fast/func.sdc
export FLOW_SDC         = constraints/fast/flow.sdc
LEVEL_CONSTRAINTS       = $(FAST_CONSTRAINTS)
export MODE_SDC_DIR     = constraints/fast
HANDOFF_LEVEL_SDC       = fast

$(RTL_SOURCES): $(FAST_DESIGN) ;

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The symbol stream's registers were placed 1,350 um from their pins, drawn
# to the control unit, and the input paths missed their budget by 0.2 ns on a
# 181 fF wire. They are set in channel B beside the west pins (y 708 to
# 795 um) before global placement. A placement region there took the place
# of buf2_ram0's read-capture registers, which then missed by 1.2 ns.
export PORT_REGISTERS_BOX   = 20.16 702.24 320.16 790.00
export PORT_REGISTERS       = u_stream_in.*

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

# The buffer and capture SRAMs' read paths take 7.8 ns of the 8.27 ns period
# at the slow corner, and the tree clocked their gated capture registers up
# to 0.22 ns before the SRAM. Buffers in front of their clock gates move them
# to about 0.25 ns after the SRAM, from the slack of the paths that they
# start.
export SRAM_CAPTURE_LAG     = 0.25
export SRAM_CAPTURE_SPREAD  = 0.52

# The loop's product registers capture the table read, through control's
# address select as well, which sizing left 0.16 ns short at sign-off. Their
# own paths into the tables kept 1.0 ns, so their clock takes one buffer more.
export CLOCK_LAG_REGISTERS  = u_adapt_engine.u_loop.product*
# The SRAM clocks lead their region's mean by less, so that the lead and the
# capture lag fit the skew limit, and never hang on a weak tree driver, whose
# slew broke the SRAM's clock pin limit and lengthened its access.
export SRAM_CLOCK_LEAD      = 0.25
export SRAM_JOIN_SKIPPED_DRIVERS = sg13g2_buf_1 sg13g2_buf_2
# Each SRAM clock pin gets a buffer of its own, placed at the pin. Joined
# straight to a leaf, the east SRAMs landed 0.23 ns after their target, and
# their capture registers could not follow them within the skew.
export SRAM_CLOCK_BUFFER    = sg13g2_buf_8
export SRAM_CLOCK_BUFFER_DELAY = 0.15

# The flow's wire estimates and extraction take the LEF's resistance per cut,
# as sign-off does. With the platform's tenth of it, the flow read the IFFT
# datapath 0.32 ns better than sign-off and left it unrepaired.
export CUT_RESISTANCE_FROM_LEF = 1

# Setup is repaired with margin after the tree and once more after routing.
export SETUP_SLACK_MARGIN   = 0.1
export ROUTE_SETUP_MARGIN   = 0.25

# The symbol inputs need about 1.9 ns of hold padding for shift mode inside
# the window that func setup leaves, and a register's setup and hold paths
# often part on the way there, as with the slot registers' write enable and
# its complement. After routing, that padding is traded against setup pin by
# pin (flow/hold_trade.tcl).
export ROUTE_HOLD_TRADE     = 1
# The symbol inputs' hold cells stand in one chain ahead of the slot
# registers' write enable and its complement. Setup repair at global route
# keeps the logic as it stands, because a rebuilt cone can take the
# complement from the middle of that chain, which leaves the registers' hold
# term up to 1.3 ns ahead of their enable.
export ROUTE_KEEP_LOGIC     = 1
# Hold padding on the symbol inputs is judged at the fast corner and paid at
# the slow one, about 2.7 times larger there. A dlygate4sd3 adds 0.24 ns at
# the fast corner and a buf_1 0.04 ns, so hold repair pads with buffers alone
# and fits the window in finer steps.
export DONT_USE_CELLS       = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
                              sg13g2_dlygate4sd3_1

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Counts of the greedy cover on the speed grade's placement
export SPARE_DENSE_CLUSTERS  = 18
export SPARE_SPARSE_CLUSTERS = 36

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

LAYOUT_PICTURE          = runs/fast_layout.jpg

endif

# ------------------------------------------------------------------------------
# Sources of the second ECO revision at the speed grade's period
# ------------------------------------------------------------------------------

# The copy differs from the second revision's only in its design description,
# which gives core_clk the speed grade's period for the benches and power and
# names the speed grade's functional constraints. Two runs keep the base's
# ratio of the two clocks. The registers run's commit race is placed in core
# cycles after a DAC word, and at the nominal clocks of the speed grade it
# lands after the block that it must straddle (conv_clk 28.160 ns). The
# capacity run must drive conv_clk faster than the core can supply, and its
# 27.8 ns no longer is (23.674 ns). The second revision's
# folders are named in a file read later, hence the second expansion.
.SECONDEXPANSION:
$(FAST_DESIGN): $$(ECO2_DESIGN) $(FAST_CONSTRAINTS) flow/speed_grade.py flow/fast.mk
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_DIR)
	cp -r $(ECO2_SRC) $(FAST_SRC)
	python3 flow/speed_grade.py $(FAST_DESIGN) --clock core_clk --period $(FAST_PERIOD) \
	    --sdc constraints/fast/func.sdc --run-plusargs registers=+conv_ns=$(FAST_REGISTERS_CONV_NS) \
	    --run-plusargs capacity=+conv_ns=$(FAST_CAPACITY_CONV_NS)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: fast fast-source fast-checks fast-function
fast-source: $(FAST_DESIGN)

# Function checks of the speed grade's sources at its period. The target's
# name is its own, so that fast-% does not take it.
fast-function: fast-source
	$(MAKE) --no-print-directory LEVEL=fast reset-assertion
	signoff run signoff/$(DESIGN_NAME)_fast.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_DIR)/fast_function

# fast-TARGET builds TARGET of the speed grade, for example fast-place.
fast: python-packages
	$(MAKE) --no-print-directory LEVEL=fast gds views timing check

FAST_REPORTS            = REPORT_RUN=build/signoff/$(DESIGN_NAME)_fast REPORT_DIR=build/reports/fast

fast-checks:
	$(MAKE) --no-print-directory -k LEVEL=fast own-checks
	$(MAKE) --no-print-directory LEVEL=fast $(FAST_REPORTS) loop-timing
	$(MAKE) --no-print-directory LEVEL=fast $(FAST_REPORTS) worst-paths
	$(MAKE) --no-print-directory LEVEL=fast $(FAST_REPORTS) slow-leakage

fast-%: python-packages
	$(MAKE) --no-print-directory LEVEL=fast $*
