# ---------------------------------------------------------------------------
# switch.mk : clk_core source switching on the routed netlists
# ---------------------------------------------------------------------------

include tools/switch.mk

SWITCH_DIR       ?= $(BUILD)/switch
SWITCH_TOP_STAGE ?= eco
SWITCH_SEED      ?= 1
SWITCH_CORNERS   := slow fast

.PHONY: switch-sim switch-sim-bad

# ===========================================================================
# Netlists and SDF of each corner
# ===========================================================================
# One layout session a level and corner writes the netlist, the extraction
# and the SDF from the same database. The partition's SDF is annotated into
# all four copies. The top's SDF loses the partition's Liberty arcs, which
# the partition's own netlist and SDF replace, and its wires into the
# partitions but the clock's, which the simulator failed to read.
define switch_level_rules
$(SWITCH_DIR)/$(3)/$(1).v $(SWITCH_DIR)/$(3)/$(1).sdf &: $(FINAL_$(1))/$(2).odb tests/switch/switch_sdf.tcl \
                                                   scripts/switch_sdf.py
	@mkdir -p $(SWITCH_DIR)/$(3)
	BLOCK=$(1) STAGE=$(2) CORNERS=$(3) BLOCK_BUILD=$(FINAL_$(1)) PARTITION_VIEWS=$(FINAL_VIEWS) \
	    NETLIST_FILE=$(SWITCH_DIR)/$(3)/$(1).v SDF_FILE=$(SWITCH_DIR)/$(3)/$(1).full.sdf \
	    SPEF_FILE=$(SWITCH_DIR)/$(3)/$(1).spef SDF_OPTIONS="$(SWITCH_SDF_OPTIONS)" \
	    $(LAYOUT) -log $(SWITCH_DIR)/$(3)/$(1).sdf.log tests/switch/switch_sdf.tcl > /dev/null 2>&1 \
	    || { tail -20 $(SWITCH_DIR)/$(3)/$(1).sdf.log; exit 1; }
	$(if $(filter $(TOP),$(1)),python3 scripts/switch_sdf.py $(SWITCH_DIR)/$(3)/$(1).full.sdf $(SWITCH_DIR)/$(3)/$(1).sdf $(PARTITION) --keep-wire clk_core,mv $(SWITCH_DIR)/$(3)/$(1).full.sdf $(SWITCH_DIR)/$(3)/$(1).sdf)
	rm -f $(SWITCH_DIR)/$(3)/$(1).full.sdf
endef
$(foreach corner,$(SWITCH_CORNERS),$(eval $(call switch_level_rules,$(PARTITION),eco,$(corner))))
$(foreach corner,$(SWITCH_CORNERS),$(eval $(call switch_level_rules,$(TOP),$(SWITCH_TOP_STAGE),$(corner))))

# ===========================================================================
# Sources
# ===========================================================================
SWITCH_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(foreach macro,$(SRAMS_$(PARTITION)) $(SRAMS_$(TOP)),$(KIT)/sg13g2_sram/verilog/$(macro).v)
SWITCH_BENCH  := tests/tb_axil_master.sv tests/tb_axis_sink.sv tests/tb_watchdog.sv \
                 tests/switch/switch_pin_monitor.sv tests/switch/switch_tb.sv

define switch_source_rules
$(SWITCH_DIR)/$(1)/sources.f: $(SWITCH_DIR)/$(1)/$(PARTITION).v $(SWITCH_DIR)/$(1)/$(TOP).v $(SWITCH_BENCH) mk/switch.mk
	printf '%s\n' rtl/common/tralee_pkg.sv $(SWITCH_MODELS) $(SWITCH_DIR)/$(1)/$(PARTITION).v \
	    $(SWITCH_DIR)/$(1)/$(TOP).v $(SWITCH_BENCH) > $$@
endef
$(foreach corner,$(SWITCH_CORNERS),$(eval $(call switch_source_rules,$(corner))))

# ===========================================================================
# Runs
# ===========================================================================
# A run passes on the simulator's exit code and the bench's pass line, and
# a timed run only if its SDF files were read whole and every entry found
# its instance. The log of a failed run stays as NAME.log.run. The
# zero-delay run takes the slow session's netlists.
switch_check = grep -q '^BENCH PASS' $(1) || { grep -m 20 'BENCH FAIL' $(1); tail -5 $(1); exit 1; }
switch_sdf_check = ! grep -m 5 -iE 'sdf.*(not applied|fault|error|cannot)' $(1)

$(SWITCH_DIR)/zero.log: $(SWITCH_DIR)/slow/sources.f
	$(SWITCH_SIMULATE) -f $< $(SWITCH_ZERO_DELAY) +seed=$(SWITCH_SEED) > $@.run 2>&1 \
	    || { grep -m 20 'BENCH FAIL' $@.run; tail -5 $@.run; exit 1; }
	$(call switch_check,$@.run)
	mv $@.run $@

define switch_timed_rules
$(SWITCH_DIR)/$(1).log: $(SWITCH_DIR)/$(1)/sources.f $(SWITCH_DIR)/$(1)/$(TOP).sdf $(SWITCH_DIR)/$(1)/$(PARTITION).sdf
	$(SWITCH_SIMULATE) -f $$< $(SWITCH_SDF_DELAY) +seed=$(SWITCH_SEED) \
	    +sdf_top=$(SWITCH_DIR)/$(1)/$(TOP).sdf +sdf_partition=$(SWITCH_DIR)/$(1)/$(PARTITION).sdf > $$@.run 2>&1 \
	    || { grep -m 20 'BENCH FAIL' $$@.run; tail -5 $$@.run; exit 1; }
	$$(call switch_sdf_check,$$@.run)
	$$(call switch_check,$$@.run)
	mv $$@.run $$@
endef
$(foreach corner,$(SWITCH_CORNERS),$(eval $(call switch_timed_rules,$(corner))))

SWITCH_LOGS := $(SWITCH_DIR)/zero.log $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_DIR)/$(corner).log)

switch-sim: $(SWITCH_LOGS)
	@for log in $^; do echo "== $$log"; grep -E '^(phase|pin|switches|frames|run):? ' $$log; done

# ===========================================================================
# Bad inputs
# ===========================================================================
# The clk_hs arm held open in N-only must show short phases at the partition
# pins, and one changed word of a model record must show as a wrong frame.
# Each target is made only when its run fails in that way.
$(SWITCH_DIR)/bad_arm.log: $(SWITCH_DIR)/slow/sources.f tests/switch/switch_arm_fault.sv
	! $(SWITCH_SIMULATE) -f $< tests/switch/switch_arm_fault.sv $(SWITCH_FAULT_TOP) $(SWITCH_ZERO_DELAY) \
	    +seed=$(SWITCH_SEED) > $@.run 2>&1
	grep -m 4 -E '^BENCH FAIL u_det[0-3]: (high|low) phase of' $@.run
	! grep -q '^BENCH PASS' $@.run
	mv $@.run $@

# Candidate 1 (coded, 13 bytes) goes to partition 1 slot 11, slot number 27.
# Line 118 of the vectors is word 3 of its record.
$(SWITCH_DIR)/bad_cands.hex: tests/cases/top_cands.hex
	@mkdir -p $(@D)
	awk 'NR == 118 { $$0 = substr($$0, 1, 15) (substr($$0, 16, 1) == "0" ? "1" : "0") } { print }' $< > $@

$(SWITCH_DIR)/bad_frame.log: $(SWITCH_DIR)/slow/sources.f $(SWITCH_DIR)/bad_cands.hex
	! $(SWITCH_SIMULATE) -f $< $(SWITCH_ZERO_DELAY) +seed=$(SWITCH_SEED) +cands=$(SWITCH_DIR)/bad_cands.hex \
	    > $@.run 2>&1
	grep -E '^BENCH FAIL switch: frame record for slot number 27 word 3 ' $@.run
	! grep -q '^BENCH PASS' $@.run
	mv $@.run $@

switch-sim-bad: $(SWITCH_DIR)/bad_arm.log $(SWITCH_DIR)/bad_frame.log
	@for log in $^; do echo "== $$log"; grep -E '^(pin|frames):? ' $$log; done
