# ------------------------------------------------------------------------------
# mem_units.mk    unit testbench of the paired-word buffers
# ------------------------------------------------------------------------------

# The base sources with the units below taken from rtl/paired/ and
# sram_2048x64 in place of sram_1024x64
MEM_UNIT_PAIRED     = frame_buffer frame_position_counter ifft_datapath ifft_engine ifft_walker
MEM_UNIT_PAIRED_DIR ?= rtl/paired
MEM_UNIT_BASE       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mem_unit_source     = $(if $(filter $(basename $(notdir $(1))),$(MEM_UNIT_PAIRED)),$(MEM_UNIT_PAIRED_DIR)/$(notdir $(1)),$(1))
MEM_UNIT_SOURCES    = $(patsubst rtl/sram_1024x64.sv,rtl/sram_2048x64.sv,$(foreach file,$(MEM_UNIT_BASE),$(call mem_unit_source,$(file))))

MEM_UNIT_SRAMS      = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
MEM_UNIT_MODELS     = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(foreach sram,$(MEM_UNIT_SRAMS),$(KIT_DIR)/sg13g2_sram/verilog/$(sram).v) \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

MEM_UNIT_DIR       ?= $(CI_DIR)/mem_unit
MEM_UNIT_RUNS       = frame_buffer_paired

frame_buffer_paired_bench = frame_buffer_paired_tb
frame_buffer_paired_args  = +vectors=tests/cases/unit_ifft

.PHONY: mem-unit mem-mutants

# $(call mem_unit_run,RUN) runs a unit testbench on the paired sources
define mem_unit_run
	if $(call simulate,$($(1)_bench),$($(1)_parameters),$(MEM_UNIT_MODELS) $(MEM_UNIT_SOURCES) tb/unit/$($(1)_bench).sv,$($(1)_args)) \
	        > $(MEM_UNIT_DIR)/$(1).log 2>&1 && grep -Eq '$(UNIT_VERDICT)' $(MEM_UNIT_DIR)/$(1).log; then \
	    printf 'PASS  %-20s %s\n' $(1) "$$(grep -E '$(UNIT_VERDICT)' $(MEM_UNIT_DIR)/$(1).log | tail -1)"; \
	else \
	    printf 'FAIL  %-20s %s (%s)\n' $(1) "$$(grep -Ei 'failed$$|fail|fatal|error' $(MEM_UNIT_DIR)/$(1).log | head -1)" \
	        $(MEM_UNIT_DIR)/$(1).log; failed=1; \
	fi;
endef

mem-unit:
	@mkdir -p $(MEM_UNIT_DIR)
	@failed=0; \
	$(foreach run,$(MEM_UNIT_RUNS),$(call mem_unit_run,$(run))) \
	exit $$failed

# Targeted faults of the paired-word organization, each run on the unit bench
mem-mutants:
	python3 flow/checks/paired_mutants.py --out $(MEM_DIR)/mutants
