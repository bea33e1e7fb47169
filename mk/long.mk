# ---------------------------------------------------------------------------
# long.mk : meters from the stream pins, long simulation
# ---------------------------------------------------------------------------

include tools/long.mk

LONG_BUILD ?= $(BUILD)/long
LONG_RUNS  := r2_wide n_wide n_nonly merge r2_wide_ch4_m15p5 \
              $(foreach group,r2_wide n_wide n_nonly,$(addprefix $(group)_,0 p3 m3 p7p5 m7p5))
LONG_MODEL := model/gen_long_vectors.py model/channelizer.py model/chan_coef_tables.py \
              model/detector.py model/decoder.py model/scheduler.py
LONG_BENCH := tests/tb_axis_source.sv tests/tb_axis_sink.sv tests/tb_axil_master.sv \
              tests/tb_watchdog.sv tests/long/long_tb.sv

# The clock root's kit cells come as plain models, since Verilator does not
# read the kit's user primitives.
LONG_SOURCES := $(FINAL_RTL_tralee_rx) $(filter-out $(FINAL_RTL_tralee_rx),$(FINAL_RTL_det_group)) tests/unit/clk_cells.sv

.PHONY: long-sim long-bad $(addprefix long-,$(LONG_RUNS))

long-sim: $(addprefix long-,$(LONG_RUNS)) long-bad

# ===========================================================================
# Testbench
# ===========================================================================
$(LONG_BUILD)/bench/Vlong_tb: $(LONG_SOURCES) $(LONG_BENCH) tools/long.mk
	@mkdir -p $(@D)
	$(LONG_VERILATE) $(call long_top,long_tb,$(@D)) $(LONG_MODELS) $(LONG_SOURCES) $(LONG_BENCH) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# ===========================================================================
# Runs
# ===========================================================================
# The samples are made again at build time. The case file that they give
# must equal the committed one, so the samples and the expected results
# always come from the same models. The run's files are replaced only when
# the case changes, so that an edit of a model alone reruns nothing.
# LONG_MODEL_OPTIONS=--frame-optional accepts a case in which the models do
# not give the meter's frame.
LONG_MODEL_OPTIONS ?=

define long_rules
$(LONG_BUILD)/$(1)/case.hex: $(LONG_MODEL) tests/cases/long_$(1).hex
	@mkdir -p $$(@D)/new
	python3 model/gen_long_vectors.py $(1) $(LONG_MODEL_OPTIONS) --out $$(@D)/new > $$(@D)/model.log
	cmp $$(@D)/new/case.hex tests/cases/long_$(1).hex \
	    || { echo "tests/cases/long_$(1).hex is not what the models give"; exit 1; }
	cmp -s $$(@D)/new/case.hex $$@ || mv $$(@D)/new/case.hex $$(@D)/new/s868.hex $$(@D)/new/s169.hex $$(@D)/

$(LONG_BUILD)/$(1)/result.txt: $(LONG_BUILD)/bench/Vlong_tb $(LONG_BUILD)/$(1)/case.hex
	@rm -f $$@
	@date +%s > $$(@D)/start
	$(LONG_RUN) $(LONG_BUILD)/bench/Vlong_tb +case=$$(@D) > $$(@D)/run.log 2>&1 || true
	@echo "FIGURE wall_seconds $$$$(( $$$$(date +%s) - $$$$(cat $$(@D)/start) ))" >> $$(@D)/run.log
	grep -q '^BENCH PASS' $$(@D)/run.log || { grep 'BENCH FAIL' $$(@D)/run.log | head -20; tail -3 $$(@D)/run.log; exit 1; }
	grep -v 'BENCH FAIL' $$(@D)/run.log | grep -E '^(hit|record|counter|pool|queue|FIGURE|BENCH)' > $$@

long-$(1): $(LONG_BUILD)/$(1)/result.txt
endef
$(foreach run,$(LONG_RUNS),$(eval $(call long_rules,$(run))))

# ===========================================================================
# Bad input
# ===========================================================================
# The N-only run against a case whose frame has one byte changed. The bench
# must fail on that word of the record and on nothing else.
LONG_BAD := $(LONG_BUILD)/n_nonly_bad

$(LONG_BAD)/result.txt: $(LONG_BUILD)/bench/Vlong_tb $(LONG_BUILD)/n_nonly/case.hex
	@mkdir -p $(@D)
	@rm -f $@
	python3 model/gen_long_vectors.py n_nonly --case $(LONG_BUILD)/n_nonly/case.hex --corrupt $(@D)
	$(LONG_RUN) $(LONG_BUILD)/bench/Vlong_tb +case=$(@D) > $(@D)/run.log 2>&1 || true
	if grep -q '^BENCH PASS' $(@D)/run.log; then echo "bench passed a corrupt frame"; exit 1; fi
	grep -q '^BENCH FAIL.*frame record 0 word 4 is' $(@D)/run.log
	test "$$(grep -c '^BENCH FAIL' $(@D)/run.log)" = 2
	grep '^BENCH FAIL' $(@D)/run.log > $@

long-bad: $(LONG_BAD)/result.txt
