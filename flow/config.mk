# ------------------------------------------------------------------------------
# config.mk    flow settings by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

FLOW_HOME              ?= /opt/orfs/flow
PDK_ROOT               ?= /opt/pdk

export DESIGN_NAME      = turtledove_exc
SIGNOFF_CONFIG          = signoff/$(DESIGN_NAME).toml

# Build folders of the level. The compact derivative has its own and shares
# the synthesized netlist.
SYNTH_BUILD             = build/flow/synth
LEVEL_DIR               = build/flow
CHECKS_DIR              = build/checks
CI_DIR                  = build/ci
# Settings file of a level other than the base, which its stages depend on
LEVEL_SETTINGS          =
export RTL_DIR          = rtl
export PLATFORM_DIR     = $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR          = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The platform's views of the standard cells are the ones that sign-off reads.
export TECH_LEF         = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF           = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

SRAMS                   = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
export MACRO_LEFS       = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(sram).lef)
export MACRO_SLOW_LIBS  = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_FAST_LIBS  = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export SC_GDS           = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS        = $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/gds/$(sram).gds)

# The clock gate without a test enable would leave its registers unscannable,
# and the bus keeper is no logic cell.
export DONT_USE_CELLS   = sg13g2_lgcp_1 sg13g2_sighold

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Scan flops stay out of synthesis, so that every scan enable is free for the
# scan swap after the floorplan.
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
# Functional and layout constraints of the level
FUNC_SDC                = constraints/func.sdc
export FLOW_SDC         = constraints/flow.sdc
LEVEL_CONSTRAINTS       =
export SYNTH_SDC        = $(FUNC_SDC)
export SYNTH_SDC_DIR    = constraints
# Folder of the level's mode files (func.sdc, shift.sdc)
export MODE_SDC_DIR     = constraints
export SYNTH_PARAMETERS =
export SYNTH_KEEP_MODULES =
export SIGNOFF_DIR      = /opt/signoff

UNITS                   = stream_in control frame_buffer ifft_engine pn_header srrc_filter \
                          halfband_filter predistorter adapt_engine converter_port

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline fixed at RTL freeze (specification, section 7.1). The 53% starting
# utilization and the 1.3 aspect are held by the floorplan check.
export DIE_AREA         = 0 0 2535.84 1958.04
export CORE_AREA        = 10.08 11.34 2525.76 1946.70
export CORE_UTILIZATION = 53
export CORE_ASPECT      = 1.3
export PLACE_SITE       = CoreSite

# SRAMs by role, master and orientation. Three rows of two buffer SRAMs in
# the west, the capture SRAMs in the east corners.
export SRAM_ARRANGEMENT = three_rows
export SRAM_PLAN        = buf0_ram0 RM_IHPSG13_1P_1024x64_c2_bm_bist R0 \
                          buf0_ram1 RM_IHPSG13_1P_1024x64_c2_bm_bist R0 \
                          buf1_ram0 RM_IHPSG13_1P_1024x64_c2_bm_bist MX \
                          buf1_ram1 RM_IHPSG13_1P_1024x64_c2_bm_bist MX \
                          buf2_ram0 RM_IHPSG13_1P_1024x64_c2_bm_bist MX \
                          buf2_ram1 RM_IHPSG13_1P_1024x64_c2_bm_bist MX \
                          ref_ram   RM_IHPSG13_1P_1024x32_c2_bm_bist R0 \
                          fb_ram    RM_IHPSG13_1P_1024x32_c2_bm_bist MX

export SRAM_COLUMN_GAP  = 200
export CAPTURE_GAP_MIN  = $(SRAM_COLUMN_GAP)
export SRAM_HALO        = 10
export SOUTH_STRIP      = 150
export CHANNEL_A_SHARE  = 0.6
export GAP_MAX_DENSITY  = 40

export PIN_PLAN         = flow/pins_1.0.txt
export PIN_ORDER_PLAN   = flow/pins_1.0.txt
export PIN_KEEPOUT      = 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_FLOP_MAP    = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                          sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_CHAINS      = core_clk:7 conv_clk:1

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_RAIL_WIDTH   = 0.44
export PDN_TM1_WIDTH    = 2.2
export PDN_TM1_PITCH    = 75.6
export PDN_TM1_OFFSET   = 13.6
export PDN_SRAM_M5_WIDTH  = 2.0
export PDN_SRAM_M5_PITCH  = 25.0
export PDN_SRAM_M5_OFFSET = 12.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY_MARGIN = 0.10
# Box (x0 y0 x1 y1 in um) that port-facing registers are set in ahead of
# global placement, their name patterns and their pitch, none where empty
export PORT_REGISTERS_BOX   =
export PORT_REGISTERS       =
export PORT_REGISTERS_PITCH = 30
# Distance from their box that the floorplan check allows the placed port
# registers
export PORT_REGISTERS_REACH = 20
export SETUP_SLACK_MARGIN   = 0.0
export TNS_END_PERCENT      = 100

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Cluster counts of the greedy cover (specification, section 11.5). The stage
# fails when the placed netlist needs other counts.
export SPARE_DENSE_CLUSTERS  = 16
export SPARE_SPARSE_CLUSTERS = 40

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CLOCK_TRUNK_CELL     = sg13g2_buf_16
export CLOCK_PAD_CELL       = sg13g2_buf_4
export CLOCK_TRUNK_SPACING  = 2000
# Clusters of eight made the builder choose larger leaf buffers, and the
# tree's power rose from 6.50 to 7.21 mW on the release 1.0 netlist.
export CTS_CLUSTER_SIZE     = 6

# The clip guard's five registers join ungated leaves of fewer than
# ECO_LEAF_LIMIT sinks, and the tree stage keeps ECO_LEAF_COUNT such leaves
# within ECO_LEAF_REACH um of the control unit's registers.
export ECO_LEAF_LIMIT       = 8
export ECO_LEAF_REACH       = 150
export ECO_LEAF_COUNT       = 10
export CTS_MAX_SKEW         = 0.25
# Spare registers join the built tree instead of being its sinks (1 or 0)
export SPARE_CLOCKS_AFTER_TREE = 0
export SRAM_CLOCK_LEAD      = 0.25
# Arrival step that weighs as much as 200 um of reach when an SRAM joins
export SRAM_JOIN_STEP       = 0.1
# Tree drivers that an SRAM clock pin never joins
export SRAM_JOIN_SKIPPED_DRIVERS =
# Buffer of each SRAM's own between the tree and its clock pin, and the delay
# that the join allows for it, none where empty
export SRAM_CLOCK_BUFFER    =
export SRAM_CLOCK_BUFFER_DELAY = 0.15
# Least clock lag of an SRAM's read-capture registers behind the SRAM, off
# where empty
export SRAM_CAPTURE_LAG     =
# Latest capture register allowed after the earliest sink
export SRAM_CAPTURE_SPREAD  = 0.5
# Registers whose clock takes one buffer more, none where empty
export CLOCK_LAG_REGISTERS  =
# Farthest a clock gate may stand from its registers' centre before the tree
# stage moves it there (um), off where empty
export GATE_REACH           =
export HOLD_SLACK_MARGIN    = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export CLOCK_MIN_LAYER      = Metal4
export CLOCK_MAX_LAYER      = Metal5
export GRT_ADJUST_METAL2    = 0.3
export GRT_ADJUST_METAL3    = 0.2
export GRT_ADJUST_UPPER     = 0.15

export ANTENNA_CELL         = sg13g2_antennanp
export ANTENNA_MARGIN       = 10

# The kit's decap cells break rule M1.b, so the rows are filled with plain
# filler cells alone.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Routing takes up to 0.1 ns of hold from the SRAM inputs at the fast corner,
# so the repair at global route keeps more in hand than the one after the tree.
export ROUTE_HOLD_MARGIN    = 0.15
# Setup repair at global route keeps the logic as it stands (1 or 0)
export ROUTE_KEEP_LOGIC     = 0
export ECO_HOLD_MARGIN      = 0.05
# Setup repair on the extracted wires after routing, off where empty
export ROUTE_SETUP_MARGIN   =
# The ECO's setup repair works on placement estimates, which lie below the
# routed slack, so it keeps no margin. Each buffer of margin costs the ECO
# revisions' cell-area goal.
export ECO_SETUP_MARGIN     = 0
# Hold cells traded against setup pin by pin after routing (1 or 0), with
# the setup and hold slack that the trade keeps, the buffer that it pads with,
# its cost in setup at the slow corner, and the most changes. Sign-off's timer
# reads heavily loaded nets a few percent slower than the flow's, and it read
# the speed grade's symbol inputs up to 0.050 ns worse in setup and 0.034 ns
# worse in hold (run 83).
export ROUTE_HOLD_TRADE     = 0
export HOLD_TRADE_SETUP_MARGIN = 0.055
export HOLD_TRADE_HOLD_MARGIN  = 0.035
export HOLD_TRADE_BUFFER    = sg13g2_buf_1
export HOLD_TRADE_SETUP_COST = 0.12
export HOLD_TRADE_STEPS     = 400
export ECO_TAP_FANOUT       = 8

export ROUTE_BOTTOM_LAYER   = Metal1
export ROUTE_TOP_LAYER      = Metal5
export RCX_RULES            = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# Cut resistance of the technology LEF for estimates and extraction (1 or 0).
# The platform's values are a tenth of the LEF's, which sign-off takes, and
# read the IFFT datapath of the speed grade 0.32 ns better than sign-off.
export CUT_RESISTANCE_FROM_LEF = 1

# The base and its ECO revisions were released with the platform's values, and
# keep them so that their layouts rebuild as released.
ifeq ($(LEVEL),)
export CUT_RESISTANCE_FROM_LEF = 0
endif
