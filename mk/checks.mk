# ---------------------------------------------------------------------------
# checks.mk : flat timing, phase and layout checks of the routed die
# ---------------------------------------------------------------------------

CHECKS_DIR ?= $(BUILD)/checks

FLAT_MODES   := wide nonly
FLAT_CORNERS := slow fast

# Routed netlists and extracted parasitics of both levels
FLAT_TOP_NETLIST       := $(FINAL_$(TOP))/eco.v
FLAT_TOP_SPEF          := $(FINAL_$(TOP))/eco.spef
FLAT_PARTITION_NETLIST := $(FINAL_$(PARTITION))/eco.v
FLAT_PARTITION_SPEF    := $(FINAL_$(PARTITION))/eco.spef
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF)

.PHONY: flat-timing check-layout

# The stage databases come first, so that make brings the stages up to date
# before it reads the files that they leave beside them.
ROUTED_DATABASES := $(FINAL_$(PARTITION))/eco.odb $(FINAL_$(TOP))/eco.odb
START_DATABASES  := $(BUILD)/$(PARTITION)/floorplan.odb $(BUILD)/$(TOP)/floorplan.odb

# ===========================================================================
# Flat timing, one session for each mode and corner
# ===========================================================================
# The report is kept whether the check passes or not. Only a pass leaves
# the stamp, so that a failed check runs again.
define flat_rules
$(CHECKS_DIR)/flat_timing.$(1).$(2).pass: $(ROUTED_DATABASES) $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/report_lib.tcl constraints/$(TOP).sdc flow/lib/kit.tcl
	@mkdir -p $(CHECKS_DIR)
	@rm -f $$@ $(CHECKS_DIR)/flat_timing.$(1).$(2).rpt
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(CHECKS_DIR)/flat_timing.$(1).$(2).rpt \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	    $(LAYOUT) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing.$(1).$(2).log 2>&1 \
	    || { grep -h FAIL $(CHECKS_DIR)/flat_timing.$(1).$(2).rpt 2>/dev/null || tail -20 $(CHECKS_DIR)/flat_timing.$(1).$(2).log; exit 1; }
	@touch $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

FLAT_PASSES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat_timing.$(mode).$(corner).pass))

flat-timing: $(FLAT_PASSES)
	@grep -h "skew_ns\|insertion_max_ns\|_lead_ns\|worst_slack" $(FLAT_PASSES:.pass=.rpt)

# ===========================================================================
# Shortest clock phases, one session for each mode and corner
# ===========================================================================
# The sign-off command's pulse-width items take the cell's limit at the
# partition pins, so this check holds the routed top to the 4.3 ns phase.
PHASE_MODES   := wide nonly
PHASE_CORNERS := slow fast
PHASE_SPEF    := $(FINAL_$(TOP))/eco.spef
PHASE_INPUTS  := $(FINAL_$(TOP))/eco.odb $(PHASE_SPEF) $(FINAL_VIEW_FILES) scripts/min_phase.tcl scripts/report_lib.tcl \
                 constraints/$(TOP).sdc flow/$(TOP)/setup.tcl flow/lib/kit.tcl

define phase_rules
$(CHECKS_DIR)/min_phase.$(1).$(2).pass: $(PHASE_INPUTS)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $$@ $(CHECKS_DIR)/min_phase.$(1).$(2).rpt
	SIGNOFF_MODE=$(1) CORNERS=$(2) BLOCK_BUILD=$(FINAL_$(TOP)) PARTITION_VIEWS=$(FINAL_VIEWS) PHASE_SPEF=$(PHASE_SPEF) \
	    PHASE_REPORT=$(CHECKS_DIR)/min_phase.$(1).$(2).rpt $(LAYOUT) scripts/min_phase.tcl \
	    > $(CHECKS_DIR)/min_phase.$(1).$(2).log 2>&1 \
	    || { grep -h FAIL $(CHECKS_DIR)/min_phase.$(1).$(2).rpt 2>/dev/null || tail -20 $(CHECKS_DIR)/min_phase.$(1).$(2).log; exit 1; }
	@touch $$@
endef
$(foreach mode,$(PHASE_MODES),$(foreach corner,$(PHASE_CORNERS),$(eval $(call phase_rules,$(mode),$(corner)))))

PHASE_PASSES := $(foreach mode,$(PHASE_MODES),$(foreach corner,$(PHASE_CORNERS),$(CHECKS_DIR)/min_phase.$(mode).$(corner).pass))

.PHONY: min-phase min-phase-bad

min-phase: $(PHASE_PASSES)
	@grep -h "mode\|corner\|high\|low\|shortest" $(PHASE_PASSES:.pass=.rpt)

# ===========================================================================
# Channels and utilization of the routed die
# ===========================================================================
# The starting utilization is read from the floorplan of each level.
FINAL_TOP_DEF       := $(FINAL_$(TOP))/eco.def
FINAL_PARTITION_DEF := $(FINAL_$(PARTITION))/eco.def
FINAL_PARTITION_LEF := $(FINAL_VIEWS)/$(PARTITION).lef
START_TOP_DEF       := $(BUILD)/$(TOP)/floorplan.def
START_PARTITION_DEF := $(BUILD)/$(PARTITION)/floorplan.def
LAYOUT_CHECK_INPUTS := $(FINAL_TOP_DEF) $(FINAL_PARTITION_DEF) $(FINAL_PARTITION_LEF) $(START_TOP_DEF) $(START_PARTITION_DEF)

$(CHECKS_DIR)/layout.pass: $(ROUTED_DATABASES) $(START_DATABASES) $(LAYOUT_CHECK_INPUTS) scripts/check_layout.py scripts/check_floorplan.py
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@
	python3 scripts/check_layout.py --top $(FINAL_TOP_DEF) --partition $(FINAL_PARTITION_DEF) \
	    --partition-lef $(FINAL_PARTITION_LEF) --start-top $(START_TOP_DEF) \
	    --start-partition $(START_PARTITION_DEF) > $(CHECKS_DIR)/layout.rpt \
	    || { cat $(CHECKS_DIR)/layout.rpt; exit 1; }
	@cat $(CHECKS_DIR)/layout.rpt
	@touch $@

check-layout: $(CHECKS_DIR)/layout.pass

# ===========================================================================
# Each check on its bad inputs
# ===========================================================================
# A bad input passes only where its check fails with the expected fault.
BAD_LAYOUT := tests/cases/layout_bad
BAD_TIMING := skew west noclock slack lead
BAD_TIMING_FAULT_skew    := FAIL clk_core skew
BAD_TIMING_FAULT_west    := FAIL s169 port registers
BAD_TIMING_FAULT_noclock := FAIL no arrival of clk_hs
BAD_TIMING_FAULT_slack   := FAIL setup slack -
BAD_TIMING_FAULT_lead    := FAIL clk_core_out lead -

.PHONY: flat-timing-bad check-layout-bad

expect_fault = if $(1) > $(2) 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi; \
    grep -q "$(3)" $(2) || { echo "$(2): no '$(3)'"; exit 1; }; grep FAIL $(2)

flat-timing-bad: $(ROUTED_DATABASES) $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/report_lib.tcl \
                 constraints/$(TOP).sdc flow/lib/kit.tcl $(foreach case,$(BAD_TIMING),tests/cases/flat_timing_bad_$(case).sdc)
	@mkdir -p $(CHECKS_DIR)/bad
	@$(foreach case,$(BAD_TIMING),echo "flat timing, $(case):"; \
	    $(call expect_fault,SIGNOFF_MODE=wide FLAT_CORNER=slow FLAT_REPORT=$(CHECKS_DIR)/bad/flat_timing_$(case).rpt \
	    FLAT_EXTRA_SDC=tests/cases/flat_timing_bad_$(case).sdc \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	    $(LAYOUT) scripts/flat_timing.tcl,$(CHECKS_DIR)/bad/flat_timing_$(case).log,$(BAD_TIMING_FAULT_$(case)));)

check-layout-bad: scripts/check_layout.py scripts/check_floorplan.py
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "layout, partition moved 60 um north:"
	@$(call expect_fault,python3 scripts/check_layout.py --top $(BAD_LAYOUT)/tralee_rx.def \
	    --partition $(BAD_LAYOUT)/det_group.def --partition-lef $(BAD_LAYOUT)/det_group.lef \
	    --start-top $(BAD_LAYOUT)/tralee_rx_start.def --start-partition $(BAD_LAYOUT)/det_group.def, \
	    $(CHECKS_DIR)/bad/layout_channel.rpt,FAIL channel of 90.00 um)
	@echo "layout, partition that starts with its SRAMs only:"
	@$(call expect_fault,python3 scripts/check_layout.py --top $(BAD_LAYOUT)/tralee_rx_start.def \
	    --partition $(BAD_LAYOUT)/det_group.def --partition-lef $(BAD_LAYOUT)/det_group.lef \
	    --start-top $(BAD_LAYOUT)/tralee_rx_start.def --start-partition $(BAD_LAYOUT)/det_group_sparse.def, \
	    $(CHECKS_DIR)/bad/layout_start.rpt,FAIL starting utilization)
	@echo "layout, missing DEF:"
	@$(call expect_fault,python3 scripts/check_layout.py --top $(BAD_LAYOUT)/missing.def \
	    --partition $(BAD_LAYOUT)/det_group.def --partition-lef $(BAD_LAYOUT)/det_group.lef \
	    --start-top $(BAD_LAYOUT)/tralee_rx_start.def --start-partition $(BAD_LAYOUT)/det_group.def, \
	    $(CHECKS_DIR)/bad/layout_missing.rpt,FAIL cannot check the layout)

# A rising edge held back at u_det2's pin must show as a short high phase,
# one held back inside the root chain as distortion over the budget, and
# missing parasitics must stop the check.
BAD_PHASE_SDC := tests/cases/min_phase_bad_rise.sdc

BAD_CHAIN_SDC := tests/cases/min_phase_bad_chain.sdc

min-phase-bad: $(PHASE_INPUTS) $(BAD_PHASE_SDC) $(BAD_CHAIN_SDC)
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "minimum phase, late rising edge at u_det2:"
	@$(call expect_fault,SIGNOFF_MODE=wide CORNERS=slow BLOCK_BUILD=$(FINAL_$(TOP)) PARTITION_VIEWS=$(FINAL_VIEWS) \
	    PHASE_SPEF=$(PHASE_SPEF) PHASE_EXTRA_SDC=$(BAD_PHASE_SDC) PHASE_REPORT=$(CHECKS_DIR)/bad/min_phase_rise.rpt \
	    $(LAYOUT) scripts/min_phase.tcl,$(CHECKS_DIR)/bad/min_phase_rise.log,FAIL high phase of [0-9.]* ns at u_det2/clk_core)
	@echo "minimum phase, rising edge late inside the root chain:"
	@$(call expect_fault,SIGNOFF_MODE=wide CORNERS=slow BLOCK_BUILD=$(FINAL_$(TOP)) PARTITION_VIEWS=$(FINAL_VIEWS) \
	    PHASE_SPEF=$(PHASE_SPEF) PHASE_EXTRA_SDC=$(BAD_CHAIN_SDC) PHASE_REPORT=$(CHECKS_DIR)/bad/min_phase_chain.rpt \
	    $(LAYOUT) scripts/min_phase.tcl,$(CHECKS_DIR)/bad/min_phase_chain.log,FAIL root chain changes the high phase by [0-9.+]* ps)
	@echo "minimum phase, missing parasitics:"
	@$(call expect_fault,SIGNOFF_MODE=wide CORNERS=slow BLOCK_BUILD=$(FINAL_$(TOP)) PARTITION_VIEWS=$(FINAL_VIEWS) \
	    PHASE_SPEF=$(CHECKS_DIR)/bad/missing.spef PHASE_REPORT=$(CHECKS_DIR)/bad/min_phase_missing.rpt \
	    $(LAYOUT) scripts/min_phase.tcl,$(CHECKS_DIR)/bad/min_phase_missing.log,FAIL routed parasitics PHASE_SPEF are missing)
