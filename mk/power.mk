# ---------------------------------------------------------------------------
# power.mk : power breakdown of each level's sign-off run
# ---------------------------------------------------------------------------

POWER_DIR ?= $(BUILD)/power

.PHONY: power-breakdown power-breakdown-bad

# ===========================================================================
# Inputs of each level
# ===========================================================================
POWER_SIGNOFF_$(PARTITION)   := $(BUILD)/signoff/$(PARTITION)
POWER_SIGNOFF_$(TOP)         := $(BUILD)/signoff/$(TOP)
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

# ===========================================================================
# Workloads
# ===========================================================================
# The power check of each workload runs alone (--only power) on the routed
# databases. Each top workload adds the partitions' power from the
# partition's run of the same mode. The peak takes the partition's figure
# of its sign-off run (run detect), so make signoff must have run first.
POWER_WORKLOADS := $(PARTITION)_power_wide $(PARTITION)_power_nonly \
                   $(TOP)_power_load_wide $(TOP)_power_load_nonly $(TOP)_power_workload

POWER_VARIANT_$(PARTITION)_power_wide  := -D mode=wide
POWER_VARIANT_$(PARTITION)_power_nonly := -D mode=nonly
POWER_VARIANT_$(TOP)_power_load_wide   := -D run=load_wide -D mode=wide \
                                          -D partition=$(BUILD)/signoff/$(PARTITION)_power_wide/report.json
POWER_VARIANT_$(TOP)_power_load_nonly  := -D run=load_nonly -D mode=nonly \
                                          -D partition=$(BUILD)/signoff/$(PARTITION)_power_nonly/report.json
POWER_VARIANT_$(TOP)_power_workload    := -D run=workload -D mode=wide \
                                          -D partition=$(BUILD)/signoff/$(PARTITION)/report.json

POWER_PARTITION_$(TOP)_power_load_wide  := $(PARTITION)_power_wide
POWER_PARTITION_$(TOP)_power_load_nonly := $(PARTITION)_power_nonly
POWER_PARTITION_$(TOP)_power_workload   := $(PARTITION)

.PHONY: power-workloads power-baseline $(addprefix power-,$(POWER_WORKLOADS))

define power_workload_rules
power-$(1): $(if $(filter $(TOP)_%,$(1)),power-$(PARTITION)_power_wide power-$(PARTITION)_power_nonly) gds
	signoff run signoff/$(firstword $(subst _power, ,$(1)))_power.toml $$(POWER_VARIANT_$(1)) --only power \
	    -j $(THREADS) --out $(BUILD)/signoff/$(1)

$(POWER_DIR)/$(1)/units.txt: FORCE
	$$(call power_breakdown_run,$(1)) --out $(POWER_DIR)/$(1) > $(POWER_DIR)/$(1).log 2>&1 \
	    || { mkdir -p $(POWER_DIR); tail -5 $(POWER_DIR)/$(1).log; exit 1; }
endef
$(foreach run,$(POWER_WORKLOADS),$(eval $(call power_workload_rules,$(run))))

level_of = $(firstword $(subst _power, ,$(1)))
power_breakdown_run = mkdir -p $(POWER_DIR) && python3 scripts/power_breakdown.py --level $(call level_of,$(1)) \
    --signoff $(BUILD)/signoff/$(1) --netlist $(FINAL_$(call level_of,$(1)))/eco.v \
    --registers $(POWER_REGISTERS_$(call level_of,$(1))) \
    $(if $(POWER_PARTITION_$(1)),--partition-signoff $(BUILD)/signoff/$(POWER_PARTITION_$(1)))

power-workloads: $(addprefix power-,$(POWER_WORKLOADS))

# The breakdown of each workload's run, as recorded in runs/
power-baseline: $(foreach run,$(POWER_WORKLOADS),$(POWER_DIR)/$(run)/units.txt)
	@for run in $(POWER_WORKLOADS); do sed -n '1p;5p' $(POWER_DIR)/$$run/summary.txt; done
