# ---------------------------------------------------------------------------
# sim.mk : scan shift and four-state netlist simulations
# ---------------------------------------------------------------------------

include tools/sim.mk

SIM_BUILD         ?= $(BUILD)/sim
PARTITION_NETLIST ?= $(FINAL_$(PARTITION))/eco.v
TOP_NETLIST       ?= $(FINAL_$(TOP))/eco.v

SRAM_MODELS_det_group := $(foreach macro,$(SRAMS_det_group),$(call sim_sram,$(macro)))
SRAM_MODELS_tralee_rx := $(foreach macro,$(SRAMS_det_group) $(SRAMS_tralee_rx),$(call sim_sram,$(macro)))
SIM_MODELS_det_group  := $(SIM_CELLS) $(SIM_SRAM_CORE) $(SRAM_MODELS_det_group)
SIM_MODELS_tralee_rx  := $(SIM_CELLS) $(SIM_SRAM_CORE) $(SRAM_MODELS_tralee_rx)

NETLISTS_det_group := $(PARTITION_NETLIST)
NETLISTS_tralee_rx := $(TOP_NETLIST) $(PARTITION_NETLIST)
CHAIN_OPTIONS_tralee_rx := --package rtl/common/tralee_pkg.sv

SCAN_BENCH := tests/scan/scan_flush.sv tests/scan/scan_watch.svh

.PHONY: scan-sim scan-sim-bad xprop-sim xprop-sim-bad $(addprefix scan-sim-,$(LEVELS))

# ===========================================================================
# Scan chains traced from each netlist
# ===========================================================================
chain_models = $(addprefix --cells ,$(filter %_stdcell.v,$(SIM_CELLS)) $(SRAM_MODELS_$(1)))

define chain_rules
$(SIM_BUILD)/scan/$(1)/$(1)_chains.svh: $$(NETLISTS_$(1)) scripts/scan_chains.py
	@mkdir -p $$(@D)
	python3 scripts/scan_chains.py --top $(1) $$(call chain_models,$(1)) $$(CHAIN_OPTIONS_$(1)) \
	    --report $(SIM_BUILD)/scan/$(1)/chains.rpt --include $$@.new $$(NETLISTS_$(1)) \
	    || { rm -f $$@.new; exit 1; }
	mv $$@.new $$@

# ===========================================================================
# Shift of each level
# ===========================================================================
$(SIM_BUILD)/scan/$(1)/scan.pass: $(SIM_BUILD)/scan/$(1)/$(1)_chains.svh $$(NETLISTS_$(1)) \
                                  $(SCAN_BENCH) tests/scan/$(1)_scan_tb.sv tools/sim.mk
	start=$$$$(date +%s); status=0; \
	$(SIM_NETLIST) $$(call sim_top,$(1)_scan_tb) $$(call sim_include,$(SIM_BUILD)/scan/$(1) tests/scan) \
	    rtl/common/tralee_pkg.sv $$(SIM_MODELS_$(1)) $$(NETLISTS_$(1)) tests/scan/scan_flush.sv \
	    tests/scan/$(1)_scan_tb.sv > $(SIM_BUILD)/scan/$(1)/scan.log 2>&1 || status=$$$$?; \
	echo "scan run: $$$$(( $$$$(date +%s) - start )) s" >> $(SIM_BUILD)/scan/$(1)/scan.log; \
	if [ $$$$status -ne 0 ]; then $(SIM_LOG_FILTER) $(SIM_BUILD)/scan/$(1)/scan.log | tail -30; exit 1; fi
	grep -q '^SCAN SHIFT PASSED' $(SIM_BUILD)/scan/$(1)/scan.log
	grep '^scan ' $(SIM_BUILD)/scan/$(1)/scan.log | tee $$@

scan-sim-$(1): $(SIM_BUILD)/scan/$(1)/scan.pass
endef
$(foreach level,$(LEVELS),$(eval $(call chain_rules,$(level))))

# The partition first, then the top with the partition in each instance
scan-sim: scan-sim-$(PARTITION) scan-sim-$(TOP)

# ===========================================================================
# Broken chains
# ===========================================================================
# Chains 3 and 11 of the partition trade their scan inputs at flop 200. The
# testbench runs the copy against the chains of the real netlist and must
# report both chains, and the trace of the copy must fail on its own.
BROKEN := $(SIM_BUILD)/scan/broken

$(BROKEN)/$(PARTITION).v: $(PARTITION_NETLIST) scripts/scan_break.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_break.py --top $(PARTITION) $(call chain_models,$(PARTITION)) \
	    --swap 3 11 200 --output $@ $(PARTITION_NETLIST)

$(BROKEN)/scan.fail: $(BROKEN)/$(PARTITION).v $(SIM_BUILD)/scan/$(PARTITION)/$(PARTITION)_chains.svh \
                     $(SCAN_BENCH) tests/scan/$(PARTITION)_scan_tb.sv tools/sim.mk
	if python3 scripts/scan_chains.py --top $(PARTITION) $(call chain_models,$(PARTITION)) $< \
	    > $(BROKEN)/trace.log 2>&1; then echo "trace of the broken netlist passed"; exit 1; fi
	grep -q 'FAIL scan_in\[3\] ends at scan_out\[11\]' $(BROKEN)/trace.log
	if $(SIM_NETLIST) $(call sim_top,$(PARTITION)_scan_tb) \
	    $(call sim_include,$(SIM_BUILD)/scan/$(PARTITION) tests/scan) \
	    rtl/common/tralee_pkg.sv $(SIM_MODELS_$(PARTITION)) $< tests/scan/scan_flush.sv \
	    tests/scan/$(PARTITION)_scan_tb.sv > $(BROKEN)/scan.log 2>&1; then \
	    echo "shift of the broken netlist passed"; exit 1; fi
	grep -q 'SCAN SHIFT FAILED' $(BROKEN)/scan.log
	grep -q 'chain 3: length' $(BROKEN)/scan.log
	grep -q 'chain 11: length' $(BROKEN)/scan.log
	grep 'chain 3: length\|chain 11: length\|^scan flush' $(BROKEN)/scan.log | tee $@

# One pool SRAM's memory enable tied on: the enable watch must report it.
$(BROKEN)/$(PARTITION)_enable.v: $(PARTITION_NETLIST) scripts/scan_break.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_break.py --top $(PARTITION) $(call chain_models,$(PARTITION)) \
	    --tie '\u_pool.g_sram[1].u_sram.u_macro' A_MEN 1 --output $@ $(PARTITION_NETLIST)

$(BROKEN)/enable.fail: $(BROKEN)/$(PARTITION)_enable.v $(SIM_BUILD)/scan/$(PARTITION)/$(PARTITION)_chains.svh \
                       $(SCAN_BENCH) tests/scan/$(PARTITION)_scan_tb.sv tools/sim.mk
	if $(SIM_NETLIST) $(call sim_top,$(PARTITION)_scan_tb) \
	    $(call sim_include,$(SIM_BUILD)/scan/$(PARTITION) tests/scan) \
	    rtl/common/tralee_pkg.sv $(SIM_MODELS_$(PARTITION)) $< tests/scan/scan_flush.sv \
	    tests/scan/$(PARTITION)_scan_tb.sv > $(BROKEN)/enable.log 2>&1; then \
	    echo "shift with an SRAM enabled passed"; exit 1; fi
	grep -q 'SCAN SHIFT FAILED' $(BROKEN)/enable.log
	grep -q 'SRAM enable .*g_sram\[1\].*A_MEN is 1' $(BROKEN)/enable.log
	grep -m 1 'SRAM enable' $(BROKEN)/enable.log | tee $@

scan-sim-bad: $(BROKEN)/scan.fail $(BROKEN)/enable.fail

# ===========================================================================
# Four-state power-up, reset and first detection
# ===========================================================================
# Top synthesis netlist with the routed partition in its four instances.
# The N-only runs hold clk_hs at either level from power-up.
XPROP_TOP_NETLIST ?= $(BUILD)/$(TOP)/synth/synth.v
XPROP_NETLISTS    := $(XPROP_TOP_NETLIST) $(PARTITION_NETLIST)
XPROP_BENCH       := tests/tb_axis_source.sv tests/tb_axil_master.sv tests/xprop/det_watch.sv \
                     tests/xprop/tralee_rx_xprop_tb.sv
XPROP_RUNS        := wide nonly_hs0 nonly_hs1
XPROP_ARGS_wide      :=
XPROP_ARGS_nonly_hs0 := +nonly +hs_held=0
XPROP_ARGS_nonly_hs1 := +nonly +hs_held=1
XPROP_ARGS_no_reset  := +no_reset +time_limit_ns=2000

xprop_run = $(SIM_NETLIST) $(call sim_top,tralee_rx_xprop_tb) $(call sim_include,$(SIM_BUILD)/xprop) \
            rtl/common/tralee_pkg.sv $(SIM_MODELS_$(TOP)) $(XPROP_NETLISTS) $(XPROP_BENCH) $(XPROP_ARGS_$(1))

# Reset nets and SRAM enables of both netlists, watched from the reset on
$(SIM_BUILD)/xprop/$(TOP)_pins.svh: $(XPROP_NETLISTS) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --top $(TOP) $(call chain_models,$(TOP)) --pins-only \
	    --include $@.new $(XPROP_NETLISTS) || { rm -f $@.new; exit 1; }
	mv $@.new $@

define xprop_rules
$(SIM_BUILD)/xprop/$(1).pass: $(SIM_BUILD)/xprop/$(TOP)_pins.svh $(XPROP_NETLISTS) $(XPROP_BENCH) tools/sim.mk
	@mkdir -p $$(@D)
	start=$$$$(date +%s); status=0; \
	$$(call xprop_run,$(1)) > $(SIM_BUILD)/xprop/$(1).log 2>&1 || status=$$$$?; \
	echo "xprop: $$$$(( $$$$(date +%s) - start )) s" >> $(SIM_BUILD)/xprop/$(1).log; \
	if [ $$$$status -ne 0 ]; then $(SIM_LOG_FILTER) $(SIM_BUILD)/xprop/$(1).log | tail -30; exit 1; fi
	grep -q '^XPROP PASSED' $(SIM_BUILD)/xprop/$(1).log
	grep '^xprop' $(SIM_BUILD)/xprop/$(1).log | tee $$@
endef
$(foreach run,$(XPROP_RUNS),$(eval $(call xprop_rules,$(run))))

xprop-sim: $(foreach run,$(XPROP_RUNS),$(SIM_BUILD)/xprop/$(run).pass)

# Reset pins never asserted: the watch must find unknown outputs.
$(SIM_BUILD)/xprop/no_reset.fail: $(SIM_BUILD)/xprop/$(TOP)_pins.svh $(XPROP_NETLISTS) $(XPROP_BENCH) tools/sim.mk
	@mkdir -p $(@D)
	if $(call xprop_run,no_reset) > $(SIM_BUILD)/xprop/no_reset.log 2>&1; then \
	    echo "four-state run without reset passed"; exit 1; fi
	grep -q 'XPROP FAILED' $(SIM_BUILD)/xprop/no_reset.log
	grep -q 'm_frame_tvalid unknown (x) after reset' $(SIM_BUILD)/xprop/no_reset.log
	grep '^xprop' $(SIM_BUILD)/xprop/no_reset.log | tee $@

xprop-sim-bad: $(SIM_BUILD)/xprop/no_reset.fail
