# ---------------------------------------------------------------------------
# eco.mk : ECO stage after the detailed route of both levels
# ---------------------------------------------------------------------------

ECO_CORNERS := slow fast
ECO_KINDS   := setup_slack_ns hold_slack_ns setup hold max_slew max_capacitance max_fanout drc

.PHONY: eco eco-demo $(addprefix eco-,$(LEVELS))

# ===========================================================================
# Checks, one session for each stage and corner
# ===========================================================================
# $(1) level, $(2) its build folder, $(3) route or eco, $(4) corner, $(5)
# the partition's views folder (default the 1.0 one) and $(6) its files
define eco_check_rules
$(2)/eco_$(3).$(4).check: $(2)/$(3).odb flow/$(1)/eco.tcl flow/lib/eco.tcl flow/$(1)/setup.tcl $$(FLOW_LIB) \
        constraints/$(1).sdc $(or $(6),$$(VIEWS_$(1)))
	ECO_STEP=check ECO_STAGE=$(3) ECO_CHECK_FILE=$$@ CORNERS=$(4) BLOCK_BUILD=$(2) PARTITION_VIEWS=$(or $(5),$(VIEWS)) \
	    $$(call layout_command,$$(THREADS_$(1))) -log $(2)/eco_$(3).$(4).log flow/$(1)/eco.tcl > /dev/null 2>&1 \
	    || { tail -30 $(2)/eco_$(3).$(4).log; rm -f $$@; exit 1; }
endef

# ===========================================================================
# Stage
# ===========================================================================
# The stage reads the routed database and the check files of both corners.
# With no violation it copies the routed files, and otherwise it repairs.
# $(3) and $(4) name the partition's views as in eco_check_rules.
define eco_stage_rules
$(foreach corner,$(ECO_CORNERS),$(foreach stage,route eco,$(eval $(call eco_check_rules,$(1),$(2),$(stage),$(corner),$(3),$(4)))))

$(2)/eco.stamp: FORCE $(2)/route.odb $(foreach corner,$(ECO_CORNERS),$(2)/eco_route.$(corner).check) $(or $(4),$$(VIEWS_$(1)))
	$$(call stamp,$(2)/route.odb $(foreach corner,$(ECO_CORNERS),$(2)/eco_route.$(corner).check) flow/$(1)/eco.tcl \
	    flow/lib/eco.tcl flow/$(1)/setup.tcl $$(FLOW_LIB) constraints/$(1).sdc $(or $(4),$$(VIEWS_$(1))) tools/tools.mk,$$(call layout_command,$$(THREADS_$(1))))

$(2)/eco.odb: $(2)/eco.stamp
	ECO_STEP=repair ECO_CHECKS="$(foreach corner,$(ECO_CORNERS),$(2)/eco_route.$(corner).check)" \
	    BLOCK_BUILD=$(2) PARTITION_VIEWS=$(or $(3),$(VIEWS)) \
	    $$(call layout_command,$$(THREADS_$(1))) -log $(2)/eco.log flow/$(1)/eco.tcl > /dev/null 2>&1 \
	    || { tail -30 $(2)/eco.log; exit 1; }
	@grep '^eco:' $(2)/eco.log

$(2)/eco.def $(2)/eco.v $(2)/eco.spef: $(2)/eco.odb ;
endef

# Routed and ECO figures of each corner side by side
eco_table = paste $(foreach corner,$(ECO_CORNERS),$(1)/eco_route.$(corner).check $(1)/eco_eco.$(corner).check) \
    | awk 'BEGIN { printf "%-18s", "$(1)"; for (i = 0; i < 2; i++) printf " %12s %12s", "route", "eco"; print "" } \
           { printf "%-18s", $$1; for (i = 2; i <= NF; i += 2) printf " %12s", $$i; print "" }'

define eco_level_rules
$(call eco_stage_rules,$(1),$(BUILD)/$(1))

eco-$(1): $(BUILD)/$(1)/eco.odb $(foreach corner,$(ECO_CORNERS),$(BUILD)/$(1)/eco_eco.$(corner).check)
	@$$(call eco_table,$(BUILD)/$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level_rules,$(level))))

eco: $(addprefix eco-,$(LEVELS))

# ===========================================================================
# Demonstration on a planted hold miss
# ===========================================================================
# A copy of the routed partition gets shorter delay cells, which breaks hold
# at the fast corner. The stage must find violations there and leave none.
ECO_DEMO := $(BUILD)/eco_demo/$(PARTITION)

$(ECO_DEMO)/route.odb: $(BUILD)/$(PARTITION)/route.odb tests/cases/eco_hold_miss.tcl
	@mkdir -p $(ECO_DEMO)
	rm -f $(ECO_DEMO)/eco*
	ECO_DEMO_OUT=$(ECO_DEMO) BLOCK_BUILD=$(BUILD)/$(PARTITION) CORNERS=fast \
	    $(call layout_command,$(THREADS_$(PARTITION))) -log $(ECO_DEMO)/plant.log tests/cases/eco_hold_miss.tcl \
	    > /dev/null 2>&1 || { tail -30 $(ECO_DEMO)/plant.log; exit 1; }
	@grep '^plant:' $(ECO_DEMO)/plant.log

$(ECO_DEMO)/route.def $(ECO_DEMO)/route.v $(ECO_DEMO)/route.spef: $(ECO_DEMO)/route.odb ;

$(eval $(call eco_stage_rules,$(PARTITION),$(ECO_DEMO)))

ECO_DEMO_CHECKS := $(foreach stage,route eco,$(foreach corner,$(ECO_CORNERS),$(ECO_DEMO)/eco_$(stage).$(corner).check))

eco-demo: $(ECO_DEMO)/eco.odb $(ECO_DEMO_CHECKS)
	@$(call eco_table,$(ECO_DEMO))
	@if ! grep -q '^hold  *[1-9]' $(ECO_DEMO)/eco_route.fast.check; then \
	    echo "eco-demo: the planted copy has no hold miss"; exit 1; fi
	@if grep -q '^\(setup\|hold\|max_[a-z]*\|drc\)  *[1-9]' $(filter %eco_eco.slow.check %eco_eco.fast.check,$^); then \
	    echo "eco-demo: violations remain after the ECO"; exit 1; fi
	@echo "eco-demo: the planted hold miss was repaired"
