# ------------------------------------------------------------------------------
# current.mk   supply and signal current density, feed-point currents
# ------------------------------------------------------------------------------

.PHONY: current-check current-faults

CURRENT_DIR         = $(CHECKS)/current
CURRENT_WORK        = $(CURRENT_DIR)/work
CURRENT_CONFIG      = signoff/$(notdir $(SIGNOFF_RUN)).toml
CURRENT_FEED_LIST  ?= $(wildcard $(CHECKS)/feed/feed_points.csv)
CURRENT_SHAPES_DB  ?= $(FEED_DB)
CURRENT_NETS        = 100

# The layout tool reads only its own database schema and sets no instance
# power, so the power and the grid solves run in the open tool on sign-off's
# own database, one thread each, four at a time at most.
GRID_SOLVER         = openroad -no_init -no_splash -threads 1 -exit

# Corners: name, supply, standard-cell and SRAM library suffixes
CURRENT_CORNERS     = slow:1.08:slow_1p08V_125C:slow_1p08V_125C \
                      typ:1.20:typ_1p20V_25C:typ_1p20V_25C \
                      fast:1.32:fast_1p32V_m40C:fast_1p32V_m55C

current_libs        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
                      $(foreach sram,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_$(2).lib)
current_field        = $(word $(2),$(subst :, ,$(1)))

current_comma      := ,
current_space      := $(subst ,, )
current_entry        = $(call current_field,$(1),1):$(call current_field,$(1),2):$(CURRENT_WORK)/power_$(call \
                      current_field,$(1),1).tsv:$(SIGNOFF_RUN)/parasitics/$(call current_field,$(1),3).spef:$(subst \
                      $(current_space),$(current_comma),$(strip $(call current_libs,$(call current_field,$(1),3),$(call current_field,$(1),4))))

# The kit gives its limits for 11 years at 105 C. The block runs up to 125 C,
# where the kit gives none, so half of each limit is allowed: Black's law with
# a current exponent of 2 and an activation energy of 0.9 eV, which are
# common values for aluminium lines and not the kit's, shortens the life at
# 125 C fourfold, and half the current restores it.
CURRENT_DERATE     ?= 0.5

CURRENT_ARGS        = --level $(notdir $(SIGNOFF_RUN)) --lef $(TECH_LEF) --own $(CURRENT_WORK) --derate $(CURRENT_DERATE) \
                      --feeds $(CURRENT_WORK)/feeds.csv --activity $(SIGNOFF_RUN)/activity/activity.tcl \
                      --nets $(CURRENT_NETS) --corners $(foreach corner,$(CURRENT_CORNERS),$(call current_entry,$(corner)))

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# One thread for the shapes, as for every other step of the check
current-check current-faults: override THREADS = 1

current-check:
	@test -n "$(CURRENT_SHAPES_DB)" || (echo "current-check: no routed database"; exit 1)
	@for file in $(addprefix $(SIGNOFF_RUN)/,ir/VDD.current.csv ir/VSS.current.csv ir/VDD.log ir/VDD.tcl ir/VSS.tcl \
	    layout/final.odb activity/activity.tcl power/instances.tsv power/ports.sdc) $(CURRENT_CONFIG); do \
	    test -s $$file || { echo "current-check: missing $$file"; exit 1; }; \
	done
	rm -rf $(CURRENT_DIR)
	mkdir -p $(CURRENT_WORK)
	python3 flow/checks/current_density.py feeds --config $(CURRENT_CONFIG) --signoff-run $(SIGNOFF_RUN) \
	    --out $(CURRENT_WORK)/feeds.csv $(addprefix --against ,$(CURRENT_FEED_LIST))

	@# Shapes in the layout tool, corner powers beside it
	@pids=; \
	CURRENT_DB=$(CURRENT_SHAPES_DB) CURRENT_SHAPES=$(CURRENT_WORK)/shapes.txt \
	    $(LAYOUT) $(LAYOUT_LOG) $(CURRENT_WORK)/shapes.log flow/current_shapes.tcl > /dev/null & pids="$$pids $$!"; \
	$(foreach corner,$(CURRENT_CORNERS),\
	POWER_LIBS="$(strip $(call current_libs,$(call current_field,$(corner),3),$(call current_field,$(corner),4)))" \
	POWER_DB=$(SIGNOFF_RUN)/layout/final.odb POWER_SPEF=$(SIGNOFF_RUN)/parasitics/$(call current_field,$(corner),3).spef \
	POWER_PORTS=$(SIGNOFF_RUN)/power/ports.sdc POWER_ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl \
	POWER_TABLE=$(CURRENT_WORK)/power_$(call current_field,$(corner),1).tsv \
	    $(GRID_SOLVER) -log $(CURRENT_WORK)/power_$(call current_field,$(corner),1).log flow/current_power.tcl \
	    > /dev/null & pids="$$pids $$!"; \
	) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then grep -h -E 'Error|ERROR' $(CURRENT_WORK)/*.log; exit 1; fi
	@grep -h 'corner power' $(CURRENT_WORK)/power_*.log

	@# Grid solves, at the sign-off power and at the highest corner's
	@high=$$(for corner in $(CURRENT_CORNERS); do \
	    set -- $$(echo $$corner | tr : ' '); \
	    echo "$$(sed -n 's/^corner power \(\S*\) W/\1/p' $(CURRENT_WORK)/power_$$1.log) $$1 $$2"; \
	done | sort -g | tail -1); \
	set -- $$high; test -n "$$3" || { echo "current-check: no corner power"; exit 1; }; \
	echo "highest power: $$2 corner, $$1 W at $$3 V"; \
	signoff_volts=$$(sed -n 's/^Supply voltage *: *\(\S*\) V/\1/p' $(SIGNOFF_RUN)/ir/VDD.log); \
	test -n "$$signoff_volts" || { echo "current-check: no supply voltage in $(SIGNOFF_RUN)/ir/VDD.log"; exit 1; }; \
	pids=; \
	for net in VDD VSS; do \
	    GRID_DB=$(SIGNOFF_RUN)/layout/final.odb GRID_NET=$$net GRID_VOLTS=$$signoff_volts \
	    GRID_POWER=$(SIGNOFF_RUN)/power/instances.tsv GRID_FEEDS=$(CURRENT_WORK)/feeds.csv \
	    GRID_CURRENTS=$(CURRENT_WORK)/$$net.typ.csv GRID_VOLTAGES=$(CURRENT_WORK)/$$net.typ.voltage.csv \
	        $(GRID_SOLVER) -log $(CURRENT_WORK)/grid_$$net.typ.log flow/current_grid.tcl > /dev/null & pids="$$pids $$!"; \
	    GRID_DB=$(SIGNOFF_RUN)/layout/final.odb GRID_NET=$$net GRID_VOLTS=$$3 \
	    GRID_POWER=$(CURRENT_WORK)/power_$$2.tsv GRID_FEEDS=$(CURRENT_WORK)/feeds.csv \
	    GRID_CURRENTS=$(CURRENT_WORK)/$$net.high.csv GRID_VOLTAGES=$(CURRENT_WORK)/$$net.high.voltage.csv \
	        $(GRID_SOLVER) -log $(CURRENT_WORK)/grid_$$net.high.log flow/current_grid.tcl > /dev/null & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then grep -h -E 'Error|ERROR' $(CURRENT_WORK)/grid_*.log; exit 1; fi; \
	grep -H 'Worstcase IR drop' $(CURRENT_WORK)/grid_*.log

	@# Limits
	python3 flow/checks/current_density.py $(CURRENT_ARGS) --signoff-run $(SIGNOFF_RUN) \
	    --shapes $(CURRENT_WORK)/shapes.txt --out $(CURRENT_DIR) \
	    > $(CURRENT_DIR)/check.log 2>&1 || (tail -40 $(CURRENT_DIR)/check.log; exit 1)
	sed '/^4\. SRAM/,/^5\. Feed/{/^5\. Feed/!d}' $(CURRENT_DIR)/current.txt

# ------------------------------------------------------------------------------
# Faulty inputs
# ------------------------------------------------------------------------------

# The check must fail on a copy of the shapes with one VDD strap narrowed
# below its limit, and on a copy of sign-off's VDD currents with one strap
# piece raised past it. Both reuse the solves of the last current-check.
CURRENT_FAULTS      = $(CURRENT_DIR)/faults

current-faults:
	@test -s $(CURRENT_DIR)/VDD.signoff.csv || $(MAKE) --no-print-directory current-check
	rm -rf $(CURRENT_FAULTS)
	mkdir -p $(CURRENT_FAULTS)/run/ir
	ln -s $(abspath $(SIGNOFF_RUN))/power $(CURRENT_FAULTS)/run/power
	ln -s $(abspath $(SIGNOFF_RUN))/ir/VDD.log $(abspath $(SIGNOFF_RUN))/ir/VSS.current.csv $(CURRENT_FAULTS)/run/ir/
	python3 flow/checks/current_density.py narrow --shapes $(CURRENT_WORK)/shapes.txt \
	    --table $(CURRENT_DIR)/VDD.signoff.csv --out $(CURRENT_FAULTS)/shapes.txt
	python3 flow/checks/current_density.py raise --currents $(SIGNOFF_RUN)/ir/VDD.current.csv \
	    --lef $(TECH_LEF) --width $(PDN_TM1_WIDTH) --out $(CURRENT_FAULTS)/run/ir/VDD.current.csv
	@if python3 flow/checks/current_density.py $(CURRENT_ARGS) --signoff-run $(SIGNOFF_RUN) \
	    --shapes $(CURRENT_FAULTS)/shapes.txt --out $(CURRENT_FAULTS)/width > $(CURRENT_FAULTS)/width.log 2>&1; then \
	    echo "current-faults: the narrowed strap passed"; exit 1; fi
	grep -m1 'mA over' $(CURRENT_FAULTS)/width.log
	@if python3 flow/checks/current_density.py $(CURRENT_ARGS) --signoff-run $(CURRENT_FAULTS)/run \
	    --shapes $(CURRENT_WORK)/shapes.txt --out $(CURRENT_FAULTS)/current > $(CURRENT_FAULTS)/current.log 2>&1; then \
	    echo "current-faults: the raised current passed"; exit 1; fi
	grep -m1 'mA over' $(CURRENT_FAULTS)/current.log
	@echo "current-faults: both faulty inputs failed the check"
