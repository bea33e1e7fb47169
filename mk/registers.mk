# ---------------------------------------------------------------------------
# registers.mk : RTL registers that nothing reads
# ---------------------------------------------------------------------------

REGISTER_TABLES := $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth_registers.tsv)

.PHONY: check-registers check-registers-bad

# Synthesis writes each level's register table beside its netlist.
$(REGISTER_TABLES): $(BUILD)/%/synth/synth_registers.tsv: $(BUILD)/%/synth/synth.v ;

check-registers: $(REGISTER_TABLES) scripts/check_registers.py
	python3 scripts/check_registers.py $(REGISTER_TABLES)

# A table with a synchronizer removed whole must fail, and its partly used
# register must only be listed.
REGISTERS_BAD := tests/cases/registers_unused.tsv

check-registers-bad: scripts/check_registers.py $(REGISTERS_BAD)
	@mkdir -p $(BUILD)/checks/bad
	@if python3 scripts/check_registers.py $(REGISTERS_BAD) > $(BUILD)/checks/bad/registers.log 2>&1; then \
	    echo "check-registers-bad: a register that nothing reads passed"; exit 1; fi
	@grep -q '^FAIL u_clk.u_nonly_sync.q: every bit removed' $(BUILD)/checks/bad/registers.log
	@grep -q '^  unused bits: u_sched.event_single (1 of 2)' $(BUILD)/checks/bad/registers.log
	@! grep -q '^FAIL u_sched' $(BUILD)/checks/bad/registers.log
	@cat $(BUILD)/checks/bad/registers.log
