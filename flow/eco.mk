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
ECO_CASES          ?= unit_loop registers two_blocks core_reset

.PHONY: eco-source eco-synth eco-unit

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The base sources stay as they are, so that the base database still rebuilds
# exactly. The revision's sources are a patched copy.
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_COPIED_FILES) flow/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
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

define eco_unit_run
	if (cd $(ECO_SRC) && $(call simulate,$($(1)_bench),$($(1)_parameters),$(KIT_MODELS) $(RTL_SOURCES) tb/unit/$($(1)_bench).sv,$($(1)_args))) \
	        > $(ECO_UNIT_DIR)/$(1).log 2>&1 && grep -Eq '$(UNIT_VERDICT)' $(ECO_UNIT_DIR)/$(1).log; then \
	    printf 'PASS  %-14s %s\n' $(1) "$$(grep -E '$(UNIT_VERDICT)' $(ECO_UNIT_DIR)/$(1).log | tail -1)"; \
	else \
	    printf 'FAIL  %-14s %s (%s)\n' $(1) "$$(grep -Ei 'failed$$|fail|fatal|error' $(ECO_UNIT_DIR)/$(1).log | head -1)" \
	        $(ECO_UNIT_DIR)/$(1).log; failed=1; \
	fi;
endef

eco-unit: $(ECO_DESIGN)
	@mkdir -p $(ECO_UNIT_DIR)
	@failed=0; \
	$(foreach run,$(ECO_UNIT_RUNS),$(call eco_unit_run,$(run))) \
	exit $$failed
