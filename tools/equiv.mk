# ---------------------------------------------------------------------------
# equiv.mk : equivalence of the routed top against its RTL
# ---------------------------------------------------------------------------

EQUIV_TOP_DIR     := $(FINAL_$(TOP))/equiv
EQUIV_TOP_NETLIST := $(FINAL_$(TOP))/eco.v
EQUIV_TOP_STAGES  := $(BUILD)/$(TOP)/synth/stages

# The pins and the test clock run free, with scan_en and scan_mode held at 0
# and mode_nonly free, so one proof covers both functional modes and the
# switch between them. clk_core and clk_ctl are cut at their root cells: the
# roots are compared as outputs, and their loads take clocks of their own.
EQUIV_TOP_CLOCKS  := clk_hs clk_ls clk_scan
EQUIV_TOP_CUTS    := u_clk.u_test_join.u_cell/Y=cut_clk_core \
                     u_clk.u_ctl_mux.u_cell/X=cut_clk_ctl
EQUIV_TOP_BUDGET  := 1200

# The scheduler reads job_orphan, job_entry and the page arbiter's request
# arrays at indices past their ends, where the RTL gives x and the netlist
# any value, so an x of the RTL may take any value here.
EQUIV_TOP_OPTIONS := $(addprefix --clock ,$(EQUIV_TOP_CLOCKS)) $(addprefix --cut ,$(EQUIV_TOP_CUTS)) \
                     $(addprefix --box ,$(BLACKBOX_$(TOP))) --budget $(EQUIV_TOP_BUDGET) --x-any
EQUIV_TOP_SCRIPTS := tools/equiv.sh tools/equiv_cut.py

.PHONY: equiv-top equiv-top-bad

# ===========================================================================
# Routed top
# ===========================================================================
# The routed database comes first, so that make brings the stage up to date
# before it reads the netlist beside it.
$(FINAL_$(TOP))/equiv.pass: $(FINAL_$(TOP))/eco.odb $(EQUIV_TOP_NETLIST) $(FINAL_RTL_$(TOP)) $(EQUIV_TOP_SCRIPTS)
	@rm -f $@
	$(EQUIV) $(EQUIV_TOP_OPTIONS) $(TOP) $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_STAGES) \
	    $(EQUIV_TOP_DIR) $(FINAL_RTL_$(TOP)) > $(FINAL_$(TOP))/equiv.log 2>&1 \
	    || { tail -5 $(FINAL_$(TOP))/equiv.log; exit 1; }
	@tail -1 $(FINAL_$(TOP))/equiv.log | tee $@

equiv-top: $(FINAL_$(TOP))/equiv.pass

# ===========================================================================
# Routed top with one gate changed
# ===========================================================================
# The first AND gate that reads a bit of the rounding stage in u_chan_a.u_mac
# becomes an OR gate. The proof must answer with a difference (exit 1) that
# names that gate among its suspects; a pass, no answer or a refused input
# fails the target.
EQUIV_BAD_DIR      := $(FINAL_$(TOP))/equiv_bad
EQUIV_BAD_NETLIST  := $(EQUIV_BAD_DIR)/route_bad.v
EQUIV_BAD_REGISTER := u_chan_a\.u_mac\.round_q

equiv-top-bad: $(FINAL_$(TOP))/eco.odb $(EQUIV_TOP_NETLIST) $(FINAL_RTL_$(TOP)) $(EQUIV_TOP_SCRIPTS)
	@rm -rf $(EQUIV_BAD_DIR)
	@mkdir -p $(EQUIV_BAD_DIR)
	perl -0pe 's/ sg13g2_and2_1( [^;]*?\(\\$(EQUIV_BAD_REGISTER)\[[0-9]+\] \))/ sg13g2_or2_1$$1/' \
	    $(EQUIV_TOP_NETLIST) > $(EQUIV_BAD_NETLIST)
	@test "$$(diff $(EQUIV_TOP_NETLIST) $(EQUIV_BAD_NETLIST) | grep -c '^>')" = 1 \
	    || { echo "$(EQUIV_BAD_NETLIST): not exactly one gate changed"; exit 1; }
	@diff $(EQUIV_TOP_NETLIST) $(EQUIV_BAD_NETLIST) || true
	@status=0; $(EQUIV) $(EQUIV_TOP_OPTIONS) $(TOP) $(EQUIV_BAD_NETLIST) $(EQUIV_TOP_STAGES) \
	    $(EQUIV_BAD_DIR)/run $(FINAL_RTL_$(TOP)) > $(EQUIV_BAD_DIR)/equiv.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(EQUIV_BAD_DIR): the proof passed a changed netlist"; exit 1; fi; \
	if [ $$status -ne 1 ]; then tail -5 $(EQUIV_BAD_DIR)/equiv.log; echo "$(EQUIV_BAD_DIR): no difference shown (exit $$status)"; exit 1; fi; \
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_BAD_DIR)/equiv.log || { echo "$(EQUIV_BAD_DIR): exit 1 without a difference"; exit 1; }; \
	gate=$$(diff $(EQUIV_TOP_NETLIST) $(EQUIV_BAD_NETLIST) | sed -n 's/^> *sg13g2_or2_1 \([^ ]*\) .*/\1/p'); \
	grep -qF "suspect: $$gate " $(EQUIV_BAD_DIR)/equiv.log || { echo "$(EQUIV_BAD_DIR): the difference does not name $$gate"; exit 1; }; \
	grep 'Found difference for' $(EQUIV_BAD_DIR)/equiv.log | tail -1; \
	tail -1 $(EQUIV_BAD_DIR)/equiv.log
