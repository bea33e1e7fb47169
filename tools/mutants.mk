# ---------------------------------------------------------------------------
# mutants.mk : equivalence proofs of surviving sign-off mutants
# ---------------------------------------------------------------------------

MUTANT_DIR     ?= $(BUILD)/mutants
MUTANT_PROOF   := tools/mutant_proof.sh
MUTANT_THREADS ?= 4
export MUTANT_THREADS

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: $(MUTANT_DIR)/91/proof.pass $(MUTANT_DIR)/104/proof.pass

# ===========================================================================
# Mutant 91: det_pool port_write without reset
# ===========================================================================
# The unreset port_write flop has no partner of its own in the reference, so
# the control rule is off; without that the proof ends undecided.
MUTANT_91_SOURCES := $(SRC_$(PARTITION))
MUTANT_91_OPTIONS := --clock clk_core --budget 1800 --control-rule-off

$(MUTANT_DIR)/91/proof.pass: tests/cases/mutant_91.patch $(MUTANT_91_SOURCES) $(MUTANT_PROOF) tools/mutants.mk
	@mkdir -p $(MUTANT_DIR)
	@rm -f $@
	$(MUTANT_PROOF) $(MUTANT_91_OPTIONS) tests/cases/mutant_91.patch det_pool \
	    $(MUTANT_DIR)/91 $(MUTANT_91_SOURCES) > $(MUTANT_DIR)/91.log 2>&1 \
	    || { tail -5 $(MUTANT_DIR)/91.log; exit 1; }
	@tail -2 $(MUTANT_DIR)/91.log | tee $@

# ===========================================================================
# Mutant 104: regs waited kept in BUS_IDLE
# ===========================================================================
# regs alone is not equal to the mutant: a partition that never answers
# makes the next time-out come early. The proof holds for partitions that
# answer with the partition access timing, which regs_env gives.
MUTANT_104_SOURCES := $(SRC_COMMON) rtl/top/regs.sv tests/cases/regs_env.sv
MUTANT_104_OPTIONS := --clock clk_ctl --budget 600

$(MUTANT_DIR)/104/proof.pass: tests/cases/mutant_104.patch $(MUTANT_104_SOURCES) $(MUTANT_PROOF) tools/mutants.mk
	@mkdir -p $(MUTANT_DIR)
	@rm -f $@
	$(MUTANT_PROOF) $(MUTANT_104_OPTIONS) tests/cases/mutant_104.patch regs_env \
	    $(MUTANT_DIR)/104 $(MUTANT_104_SOURCES) > $(MUTANT_DIR)/104.log 2>&1 \
	    || { tail -5 $(MUTANT_DIR)/104.log; exit 1; }
	@tail -2 $(MUTANT_DIR)/104.log | tee $@

# ===========================================================================
# Mutant 104 with late answers
# ===========================================================================
# With each answer one clk_ctl cycle late, waited reaches the time-out
# before an answer, so the proof must end with a difference (exit 1) whose
# suspects include waited. A pass, no answer or a refused input fails.
mutant-proofs-bad: tests/cases/mutant_104.patch $(MUTANT_104_SOURCES) $(MUTANT_PROOF)
	@mkdir -p $(MUTANT_DIR)
	@status=0; $(MUTANT_PROOF) $(MUTANT_104_OPTIONS) --param ACK_DELAY=2 tests/cases/mutant_104.patch regs_env \
	    $(MUTANT_DIR)/104_late $(MUTANT_104_SOURCES) > $(MUTANT_DIR)/104_late.log 2>&1 || status=$$?; \
	tail -2 $(MUTANT_DIR)/104_late.log; \
	if [ $$status -eq 0 ]; then echo "$(MUTANT_DIR)/104_late: the proof passed with late answers"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "$(MUTANT_DIR)/104_late: no difference shown (exit $$status)"; exit 1; fi; \
	grep -q 'suspect: u_regs\.waited' $(MUTANT_DIR)/104_late/main/run.log \
	    || { echo "$(MUTANT_DIR)/104_late: the difference does not name u_regs.waited"; exit 1; }; \
	grep 'Found difference for' $(MUTANT_DIR)/104_late/main/run.log | tail -1
