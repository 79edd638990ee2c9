# ------------------------------------------------------------------------------
# glitch.mk    power replay with and without glitches
# ------------------------------------------------------------------------------

GLITCH_DIR         ?= $(VIEWS_WORK)/glitch
GLITCH_DB          ?= $(VIEWS_DB)
GLITCH_SPEF         = $(VIEWS_DIR)/$(DESIGN_NAME)_typ.spef
GLITCH_SDC          = $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc
GLITCH_SEEDS        = 1 2 3
GLITCH_JOBS        ?= 6
GLITCH_TARGETS      = signoff/glitch_targets.toml
GLITCH_PENDING      = $(firstword $(wildcard tb/pending signoff/pending))

# The level's sources are those that its sign-off configuration names
GLITCH_DESIGN       = $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$(notdir $(SIGNOFF_RUN)).toml)
design_field        = $(shell python3 -c 'import json; d = json.load(open("$(GLITCH_DESIGN)")); print($(1))')
GLITCH_SOURCES      = $(call design_field," ".join(d["files"] + d["bench"]["files"]))
GLITCH_PLUSARGS     = $(call design_field,next(p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=workload"))
GLITCH_PERIOD       = $(call design_field,next(c["period_ns"] for c in d["clocks"] if c["port"] == "core_clk"))

GLITCH_INPUTS       = $(GLITCH_DB) $(GLITCH_SPEF) $(GLITCH_SDC) $(SIGNOFF_RUN)/report.json \
                      $(SIGNOFF_RUN)/activity/activity.tcl $(SIGNOFF_RUN)/power/instances.tsv \
                      $(SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef $(SIGNOFF_RUN)/layout/final.def \
                      $(GLITCH_TARGETS)

.PHONY: glitch-power glitch-faults

# Each replay runs on one thread, GLITCH_JOBS of them at a time
glitch-power: override THREADS = 1

# The kit's cell models set a 10 ps precision for every file read after them,
# which would round the testbench's clock period, so they are read last.
glitch-power:
	@for file in $(GLITCH_INPUTS) $(GLITCH_DESIGN); do \
	    test -f $$file || { echo "glitch-power: $$file is missing"; exit 1; }; \
	done
	@test -n "$(GLITCH_PLUSARGS)" && test -n "$(GLITCH_PERIOD)" \
	    || (echo "glitch-power: no workload test in $(GLITCH_DESIGN)"; exit 1)
	rm -rf $(GLITCH_DIR)
	mkdir -p $(GLITCH_DIR)/runs
	@start=$$(date +%s); \
	echo "glitch-power: simulating $(GLITCH_PLUSARGS) at $(GLITCH_PERIOD) ns"; \
	$(call simulate_beside,turtledove_exc_tb,port_activity,$(GLITCH_SOURCES) tb/checks/port_activity.sv \
	    $(KIT_MODELS),$(GLITCH_PLUSARGS) +period_ns=$(GLITCH_PERIOD) +port_vcd=$(GLITCH_DIR)/ports.vcd \
	    +macro_activity=$(GLITCH_DIR)/sram_counts.tsv +frame_states=$(GLITCH_DIR)/frames.tsv) \
	    > $(GLITCH_DIR)/simulation.log 2>&1 || { tail -20 $(GLITCH_DIR)/simulation.log; exit 1; }; \
	grep -q '^BENCH PASS' $(GLITCH_DIR)/simulation.log || { tail -20 $(GLITCH_DIR)/simulation.log; exit 1; }; \
	python3 flow/reports/glitch_power.py prepare --vcd $(GLITCH_DIR)/ports.vcd \
	    --macro-counts $(GLITCH_DIR)/sram_counts.tsv --frames $(GLITCH_DIR)/frames.tsv \
	    --activity $(SIGNOFF_RUN)/activity/activity.tcl --spef $(GLITCH_SPEF) \
	    --signoff-spef $(SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef --seeds $(GLITCH_SEEDS) --out $(GLITCH_DIR) \
	    || exit 1; \
	REPLAY_LIBRARIES="$(typ_libraries)" REPLAY_DB=$(GLITCH_DB) REPLAY_SDC=$(GLITCH_SDC) \
	REPLAY_SCOPE=port_activity REPLAY_PIN_ACTIVITY=$(GLITCH_DIR)/sram_pins.tsv \
	xargs -P $(GLITCH_JOBS) -L 1 sh -c 'REPLAY_MODE=$$1 REPLAY_INPUT=$$2 REPLAY_SEED=$$3 REPLAY_SPEF=$$4 REPLAY_SRAM=$$5 \
	    REPLAY_INSTANCES=$(GLITCH_DIR)/runs/$$0.tsv $(LAYOUT) $(LAYOUT_LOG) $(GLITCH_DIR)/runs/$$0.log \
	    $(POWER_REPLAY) > /dev/null || { tail -5 $(GLITCH_DIR)/runs/$$0.log; exit 1; }' \
	    < $(GLITCH_DIR)/jobs.txt || exit 1; \
	! grep -E '$(LAYOUT_LOG_FAILURES)' $(GLITCH_DIR)/runs/*.log || exit 1; \
	python3 flow/reports/glitch_power.py summary --level $(notdir $(SIGNOFF_RUN)) --signoff-run $(SIGNOFF_RUN) \
	    --defs $(SIGNOFF_RUN)/layout/final.def --lef $(SC_LEF) $(MACRO_LEFS) --seeds $(GLITCH_SEEDS) \
	    --sample-line '$(POWER_REPLAY_SAMPLE)' --targets $(GLITCH_TARGETS) $(if $(GLITCH_PENDING),--pending $(GLITCH_PENDING)) \
	    --out $(GLITCH_DIR) || exit 1; \
	echo "glitch-power: $$(($$(date +%s) - start)) s, table in $(GLITCH_DIR)/summary.txt"

# The target check must fail on the level's own figures with the glitch power
# of release 1.7 put back in place of the measured one. The pending list is
# left out here, so that the bare targets are shown failing.
GLITCH_FAULTS       = $(GLITCH_DIR)/faults

glitch-faults:
	@test -f $(GLITCH_DIR)/figures.json || { echo "glitch-faults: no $(GLITCH_DIR)/figures.json"; exit 1; }
	rm -rf $(GLITCH_FAULTS)
	mkdir -p $(GLITCH_FAULTS)
	python3 -c 'import json, sys, tomllib; f = json.load(open(sys.argv[1])); \
	    t = tomllib.load(open(sys.argv[2], "rb"))[f["level"]]; \
	    f["with_glitch_mw"] += t["release_glitch_mw"] - f["glitch_mw"]; f["glitch_mw"] = t["release_glitch_mw"]; \
	    json.dump(f, open(sys.argv[3], "w"))' $(GLITCH_DIR)/figures.json $(GLITCH_TARGETS) $(GLITCH_FAULTS)/release.json
	@if python3 flow/reports/glitch_power.py limits --figures $(GLITCH_FAULTS)/release.json \
	        --targets $(GLITCH_TARGETS) > $(GLITCH_FAULTS)/release.log 2>&1; then \
	    cat $(GLITCH_FAULTS)/release.log; echo "glitch-faults: the release 1.7 glitch power was accepted"; exit 1; \
	fi; \
	grep FAIL $(GLITCH_FAULTS)/release.log; \
	echo "glitch-faults: the release 1.7 glitch power fails the targets, as it must"
