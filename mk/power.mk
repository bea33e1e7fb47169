# ---------------------------------------------------------------------------
# power.mk : power breakdown of each level's sign-off run
# ---------------------------------------------------------------------------

POWER_DIR ?= $(BUILD)/power

.PHONY: power-breakdown power-breakdown-bad

# ===========================================================================
# Inputs of each level
# ===========================================================================
# ECO 1 keeps the clock gates of release 1.0's synthesis, so the register
# report of that synthesis names the gates of both releases.
POWER_SIGNOFF_$(PARTITION)   := $(BUILD)/signoff/$(PARTITION)$(if $(filter 1.1,$(RELEASE)),_eco1)
POWER_SIGNOFF_$(TOP)         := $(BUILD)/signoff/$(TOP)$(if $(filter 1.1,$(RELEASE)),_eco1)
POWER_REGISTERS_$(PARTITION) := $(BUILD)/$(PARTITION)/synth/synth_registers.tsv
POWER_REGISTERS_$(TOP)       := $(BUILD)/$(TOP)/synth/synth_registers.tsv
POWER_OPTIONS_$(TOP)         := --partition-signoff $(POWER_SIGNOFF_$(PARTITION))

power_breakdown = python3 scripts/power_breakdown.py --level $(1) --signoff $(POWER_SIGNOFF_$(1)) \
    --netlist $(FINAL_$(1))/eco.v --registers $(POWER_REGISTERS_$(1)) $(POWER_OPTIONS_$(1))

# ===========================================================================
# Breakdown of both levels
# ===========================================================================
# The sign-off runs are read, never made: run make signoff first.
power-breakdown:
	$(call power_breakdown,$(PARTITION)) --out $(POWER_DIR)/$(PARTITION)
	$(call power_breakdown,$(TOP)) --out $(POWER_DIR)/$(TOP)

# ===========================================================================
# Bad input
# ===========================================================================
# An instance table cut off in the middle of a line must stop the script.
POWER_BAD_FAULT := power_instances_truncated.tsv:4: 3 fields where the header has 6

power-breakdown-bad:
	@mkdir -p $(POWER_DIR)/bad
	@if $(call power_breakdown,$(PARTITION)) --instances tests/cases/power_instances_truncated.tsv \
	    --out $(POWER_DIR)/bad > $(POWER_DIR)/bad/truncated.log 2>&1; then \
	    echo "power-breakdown-bad: the script passed a truncated instance table"; exit 1; fi
	@grep -q "$(POWER_BAD_FAULT)" $(POWER_DIR)/bad/truncated.log \
	    || { echo "power-breakdown-bad: no '$(POWER_BAD_FAULT)'"; cat $(POWER_DIR)/bad/truncated.log; exit 1; }
	@cat $(POWER_DIR)/bad/truncated.log
