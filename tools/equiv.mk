# ---------------------------------------------------------------------------
# equiv.mk : equivalence of the routed top against its RTL
# ---------------------------------------------------------------------------

EQUIV_TOP_DIR     := $(BUILD)/$(TOP)/equiv
EQUIV_TOP_NETLIST := $(BUILD)/$(TOP)/route.v
EQUIV_TOP_STAGES  := $(BUILD)/$(TOP)/synth/stages

# Both pins and the test clock. clk_core and clk_ctl are derived inside
# u_clk, so the proof follows them through the mux arms and the divider.
EQUIV_TOP_CLOCKS  := clk_hs clk_ls clk_scan
EQUIV_TOP_OPTIONS := $(addprefix --clock ,$(EQUIV_TOP_CLOCKS)) $(addprefix --box ,$(BLACKBOX_$(TOP)))

.PHONY: equiv-top equiv-top-bad

# ===========================================================================
# Routed top
# ===========================================================================
# The routed database comes first, so that make brings the stage up to date
# before it reads the netlist beside it.
$(BUILD)/$(TOP)/equiv.pass: $(BUILD)/$(TOP)/route.odb $(EQUIV_TOP_NETLIST) $(RTL_$(TOP)) tools/equiv.sh
	@rm -f $@
	$(EQUIV) $(EQUIV_TOP_OPTIONS) $(TOP) $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_STAGES) \
	    $(EQUIV_TOP_DIR) $(RTL_$(TOP)) > $(BUILD)/$(TOP)/equiv.log 2>&1 \
	    || { tail -5 $(BUILD)/$(TOP)/equiv.log; exit 1; }
	@tail -1 $(BUILD)/$(TOP)/equiv.log | tee $@

equiv-top: $(BUILD)/$(TOP)/equiv.pass

# ===========================================================================
# Routed top with one gate changed
# ===========================================================================
# One AND gate of the rounding stage in u_chan_a.u_mac becomes an OR gate.
# The proof must answer with a difference (exit 1); a pass, no answer or a
# refused input fails the target.
EQUIV_BAD_DIR      := $(BUILD)/$(TOP)/equiv_bad
EQUIV_BAD_NETLIST  := $(EQUIV_BAD_DIR)/route_bad.v
EQUIV_BAD_REGISTER := u_chan_a\.u_mac\.round_q\[18\]

equiv-top-bad: $(BUILD)/$(TOP)/route.odb $(EQUIV_TOP_NETLIST) $(RTL_$(TOP)) tools/equiv.sh
	@rm -rf $(EQUIV_BAD_DIR)
	@mkdir -p $(EQUIV_BAD_DIR)
	perl -0pe 's/ sg13g2_and2_1( [^;]*?\.A\(\\$(EQUIV_BAD_REGISTER) \))/ sg13g2_or2_1$$1/' \
	    $(EQUIV_TOP_NETLIST) > $(EQUIV_BAD_NETLIST)
	@test "$$(diff $(EQUIV_TOP_NETLIST) $(EQUIV_BAD_NETLIST) | grep -c '^>')" = 1 \
	    || { echo "$(EQUIV_BAD_NETLIST): not exactly one gate changed"; exit 1; }
	@diff $(EQUIV_TOP_NETLIST) $(EQUIV_BAD_NETLIST) || true
	@status=0; $(EQUIV) $(EQUIV_TOP_OPTIONS) $(TOP) $(EQUIV_BAD_NETLIST) $(EQUIV_TOP_STAGES) \
	    $(EQUIV_BAD_DIR)/run $(RTL_$(TOP)) > $(EQUIV_BAD_DIR)/equiv.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(EQUIV_BAD_DIR): the proof passed a changed netlist"; exit 1; fi; \
	if [ $$status -ne 1 ]; then tail -5 $(EQUIV_BAD_DIR)/equiv.log; echo "$(EQUIV_BAD_DIR): no difference shown (exit $$status)"; exit 1; fi; \
	grep -q 'Verdict: NOT EQUIVALENT' $(EQUIV_BAD_DIR)/equiv.log || { echo "$(EQUIV_BAD_DIR): exit 1 without a difference"; exit 1; }; \
	tail -1 $(EQUIV_BAD_DIR)/equiv.log
