# ---------------------------------------------------------------------------
# unit.mk : clock unit testbench in Verilator
# ---------------------------------------------------------------------------

UNIT_BUILD ?= $(BUILD)/unit
UNIT_SEED  ?= 1

# Two build jobs and one simulation thread are enough for a unit bench.
UNIT_JOBS  ?= 2

# The waived warnings come from the bench's blocking style and variable
# delays, and from the asynchronous clears that the clock root intends.
UNIT_VERILATE := verilator --binary --timing -j $(UNIT_JOBS) --threads 1 --timescale 1ns/1ps \
                 -Wall -Wno-fatal -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-SYNCASYNCNET -Wno-WIDTHEXPAND

.PHONY: unit-clk unit-clk-bad

# ===========================================================================
# Clock unit bench
# ===========================================================================
# The kit's clock cells come as plain models, since Verilator does not read
# the kit's user primitives.
UNIT_CLK       := $(UNIT_BUILD)/clk
UNIT_CLK_TESTS := powerup_hs0 powerup_hs1 powerup_wide stop pause switch drift resets scan toggle
UNIT_CLK_RTL   := rtl/common/sync_2ff.sv \
                  $(addprefix rtl/top/,clk_inv.sv clk_buf.sv clk_mux2.sv clk_nand2.sv clk_nand2b.sv \
                  clk_activity.sv clk_hs_arm.sv clk_ls_arm.sv clk_ctrl.sv fifo_write.sv fifo_read.sv in868.sv in169.sv)
UNIT_CLK_BENCH := tests/unit/clk_lint.vlt tests/unit/clk_cells.sv tests/unit/clk_ctrl_tb.sv

$(UNIT_CLK)/bench/Vclk_ctrl_tb: $(UNIT_CLK_RTL) $(UNIT_CLK_BENCH) mk/unit.mk
	@mkdir -p $(@D)
	$(UNIT_VERILATE) --top-module clk_ctrl_tb -Mdir $(@D) $(UNIT_CLK_BENCH) $(UNIT_CLK_RTL) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# A run passes on the bench's exit code and its pass line. The log of a
# failed run stays as NAME.log.run.
define unit_clk_rules
$(UNIT_CLK)/$(1).log: $(UNIT_CLK)/bench/Vclk_ctrl_tb
	$$< +test=$(1) +seed=$(UNIT_SEED) > $$@.run 2>&1 || { grep -m 20 -E 'ERROR|BENCH FAIL' $$@.run; tail -3 $$@.run; exit 1; }
	grep -q '^BENCH PASS' $$@.run || { tail -5 $$@.run; exit 1; }
	mv $$@.run $$@
endef
$(foreach test,$(UNIT_CLK_TESTS),$(eval $(call unit_clk_rules,$(test))))

unit-clk: $(foreach test,$(UNIT_CLK_TESTS),$(UNIT_CLK)/$(test).log)
	@for log in $^; do echo "== $$log"; grep -E '^(clk_core phases|divider clear)' $$log; done

# ===========================================================================
# Bad input
# ===========================================================================
# The bench forces the divider clear low across one clk_core edge of the
# switch test and lets it go 3 ns before the next edge. The run must fail on
# both clear checks.
$(UNIT_CLK)/bad_divider_clear.log: $(UNIT_CLK)/bench/Vclk_ctrl_tb
	! $< +test=switch +seed=$(UNIT_SEED) +bad_divider_clear > $@.run 2>&1
	grep -m 1 'ERROR clk_core rising edge with the divider clear asserted' $@.run
	grep -m 1 'ERROR divider clear released [0-9.]* ns before a clk_core edge' $@.run
	grep -q '^BENCH FAIL' $@.run
	! grep -q '^BENCH PASS' $@.run
	mv $@.run $@

unit-clk-bad: $(UNIT_CLK)/bad_divider_clear.log
