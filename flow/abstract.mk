# ------------------------------------------------------------------------------
# abstract.mk    abstract against layout, and the trial outline
# ------------------------------------------------------------------------------

# A level's makefile sets VIEWS_DIR, ABSTRACT_DEF and TRIAL_FEED_POINTS when
# they differ from these.
VIEWS_DIR          ?= $(LEVEL_DIR)/views
ABSTRACT_LEF       ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef
ABSTRACT_GDS       ?= $(VIEWS_DIR)/$(DESIGN_NAME).gds
ABSTRACT_DEF       ?= $(VIEWS_DIR)/../final/$(DESIGN_NAME).def
TRIAL_FEED_POINTS  ?= signoff/$(DESIGN_NAME).feed.toml
TRIAL_DIR          ?= $(VIEWS_DIR)/../trial
GDS_LAYER_MAP       = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# Room between the block and the trial's die edge. It must be a multiple of
# 30.24 um, which keeps the block's pins on the top's tracks and rows.
TRIAL_MARGIN        = 30.24

.PHONY: abstract-check trial-outline abstract-faults

# ------------------------------------------------------------------------------
# Abstract against the GDS
# ------------------------------------------------------------------------------

abstract-check:
	@for file in $(ABSTRACT_LEF) $(ABSTRACT_GDS) $(ABSTRACT_DEF) $(GDS_LAYER_MAP); do \
	    test -f $$file || { echo "abstract-check: no $$file"; exit 1; }; \
	done
	mkdir -p $(TRIAL_DIR)
	python3 flow/checks/abstract_check.py --lef $(ABSTRACT_LEF) --gds $(ABSTRACT_GDS) --def $(ABSTRACT_DEF) \
	    --layer-map $(GDS_LAYER_MAP) --macro $(DESIGN_NAME) --threads $(THREADS) \
	    > $(TRIAL_DIR)/abstract_check.log 2>&1 || (cat $(TRIAL_DIR)/abstract_check.log; exit 1)
	cat $(TRIAL_DIR)/abstract_check.log
	grep -q '^abstract check passed' $(TRIAL_DIR)/abstract_check.log

# ------------------------------------------------------------------------------
# Trial outline
# ------------------------------------------------------------------------------

trial-outline:
	@for file in $(ABSTRACT_LEF) $(TRIAL_FEED_POINTS); do \
	    test -f $$file || { echo "trial-outline: no $$file"; exit 1; }; \
	done
	mkdir -p $(TRIAL_DIR)
	rm -f $(TRIAL_DIR)/drc.rpt
	TRIAL_LEF=$(ABSTRACT_LEF) TRIAL_FEED_POINTS=$(TRIAL_FEED_POINTS) TRIAL_DIR=$(TRIAL_DIR) \
	    TRIAL_MARGIN=$(TRIAL_MARGIN) \
	    $(LAYOUT) $(LAYOUT_LOG) $(TRIAL_DIR)/trial.log flow/trial_outline.tcl > /dev/null \
	    || (grep -E '^(FAIL|Error|\[ERROR|trial outline |signal nets |VDD |VSS )' $(TRIAL_DIR)/trial.log; exit 1)
	grep -E '^(trial outline|signal nets|VDD|VSS) ' $(TRIAL_DIR)/trial.log
	grep -q '^trial outline passed' $(TRIAL_DIR)/trial.log

# ------------------------------------------------------------------------------
# Checks seen to fail
# ------------------------------------------------------------------------------

# One pin moved along its edge must fail the abstract check, and the same pin
# covered by OBS must fail both.
ABSTRACT_FAULTS_DIR ?= $(TRIAL_DIR)/faults
ABSTRACT_FAULT_PIN  ?= conv_rst_n

abstract-faults:
	python3 flow/checks/abstract_faults.py --lef $(ABSTRACT_LEF) --pin $(ABSTRACT_FAULT_PIN) --output $(ABSTRACT_FAULTS_DIR)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory abstract-check \
	    ABSTRACT_LEF=$(ABSTRACT_FAULTS_DIR)/moved.lef TRIAL_DIR=$(ABSTRACT_FAULTS_DIR)/moved > $(ABSTRACT_FAULTS_DIR)/moved.log 2>&1
	grep '^FAIL signal pin $(ABSTRACT_FAULT_PIN) on [A-Za-z0-9]*: LEF ' $(ABSTRACT_FAULTS_DIR)/moved.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory abstract-check \
	    ABSTRACT_LEF=$(ABSTRACT_FAULTS_DIR)/covered.lef TRIAL_DIR=$(ABSTRACT_FAULTS_DIR)/covered > $(ABSTRACT_FAULTS_DIR)/covered.log 2>&1
	grep '^FAIL signal pin $(ABSTRACT_FAULT_PIN) on .*OBS covers' $(ABSTRACT_FAULTS_DIR)/covered.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory trial-outline \
	    ABSTRACT_LEF=$(ABSTRACT_FAULTS_DIR)/covered.lef TRIAL_DIR=$(ABSTRACT_FAULTS_DIR)/covered > $(ABSTRACT_FAULTS_DIR)/covered_trial.log 2>&1
	grep '^FAIL unreached pin: block pin $(ABSTRACT_FAULT_PIN) ' $(ABSTRACT_FAULTS_DIR)/covered_trial.log
	@echo "abstract faults: the moved and the covered pin fail as expected"
