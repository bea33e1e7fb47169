# ---------------------------------------------------------------------------
# eco.mk : ECO 1 on the routed databases of release 1.0
# ---------------------------------------------------------------------------

ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_LIBERTY := $(CELL_LIB) $(foreach m,$(SRAMS_det_group),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
ECO_SCAN_TWINS := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
                  sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2

.PHONY: eco1 eco1-gds eco1-views $(addprefix eco1-,$(LEVELS))

# ===========================================================================
# Sources of release 1.1
# ===========================================================================
# Copies of release 1.0's rtl/ and tests/ with the patches applied, which
# must then equal release/1.1.sha256 file for file; the cases are the
# checkout's own, as for release 1.0. The copies are made
# again only when a manifest or a patch changes.
$(ECO_SRC)/sources.stamp: FORCE
	$(call stamp,release/1.0.sha256 release/1.1.sha256 $(ECO_PATCHES),patch -p1)

$(ECO_SRC)/applied: $(ECO_SRC)/sources.stamp | $(RELEASE_10_SRC)/applied
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tests
	cp -r $(RELEASE_10_SRC)/rtl $(RELEASE_10_SRC)/tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do test -s $$patch || continue; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward -s < $(CURDIR)/$$patch || exit 1; done
	cd $(ECO_SRC) && find rtl tests -type f | LC_ALL=C sort | xargs sha256sum > ../sources.sha256
	grep -v ' tests/cases/' release/1.1.sha256 | diff - $(ECO_DIR)/sources.sha256 \
	    || { echo "the sources of release 1.1 differ from release/1.1.sha256"; exit 1; }
	grep ' tests/cases/' release/1.1.sha256 | sha256sum -c --quiet \
	    || { echo "cases of release 1.1 differ in tests/cases"; exit 1; }
	touch $@

$(sort $(ECO_RTL_$(PARTITION)) $(ECO_RTL_$(TOP))): $(ECO_SRC)/applied ;

# The sign-off command's designs of release 1.1 name the patched copies, and
# the partition's bench gets the run of the meter that release 1.0 lost.
ECO_DESIGN_OPTIONS_$(PARTITION) := --plusarg +test=rank
$(ECO_DIR)/designs/%.json: scripts/eco_design.py $(ECO_SRC)/applied | $(RELEASE_10_SRC)/applied
	@mkdir -p $(@D)
	python3 scripts/eco_design.py --source $(ECO_SRC) $(ECO_DESIGN_OPTIONS_$*) $(RELEASE_10_SRC)/designs/$*.json $@

# ===========================================================================
# Partition: changed logic and its edit
# ===========================================================================
# The patched partition is synthesized whole with the project's script, so
# that its registers and nets carry the names of the 1.0 netlist. Only the
# logic of the registers that the patch changes is taken from it.
ECO_PART := $(ECO_DIR)/$(PARTITION)

$(ECO_PART)/synth/synth.v: $(ECO_SRC)/applied $(SYNTH_LIBS_$(PARTITION)) constraints/$(PARTITION).sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	SIGNOFF_MODE=wide SCAN_ENABLE_FREE=1 $(SYNTH) top $(PARTITION) out $(@D) \
	    rtl "$(ECO_RTL_$(PARTITION))" libs "$(SYNTH_LIBS_$(PARTITION))" lefs "$(SYNTH_LEFS_$(PARTITION))" \
	    blackbox "" sdc constraints/$(PARTITION).sdc sdc_dir /opt/signoff \
	    > $(ECO_PART)/synth.log 2>&1 || { tail -20 $(ECO_PART)/synth.log; exit 1; }
	@cat $(@D)/synth_results.txt

$(ECO_PART)/plan.tcl: $(ECO_PART)/synth/synth.v $(BUILD)/$(PARTITION)/synth/synth.v $(BUILD)/$(PARTITION)/eco.odb \
        scripts/eco_plan.py
	python3 scripts/eco_plan.py $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --old $(BUILD)/$(PARTITION)/synth/synth.v --new $(ECO_PART)/synth/synth.v \
	    --routed $(BUILD)/$(PARTITION)/eco.v --prefix u_pick. $(addprefix --scan-twin ,$(ECO_SCAN_TWINS)) \
	    --tcl $@.new --report $(ECO_PART)/plan.txt > $(ECO_PART)/plan.log 2>&1 \
	    || { tail -5 $(ECO_PART)/plan.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -v "clock mate" $(ECO_PART)/plan.txt

# The edit writes the stage route of the ECO folder, which the ECO stage
# then checks at both corners and repairs if it has to.
$(ECO_PART)/route.odb: $(ECO_PART)/plan.tcl $(BUILD)/$(PARTITION)/eco.odb eco/$(PARTITION).tcl eco/eco_edit.tcl \
        flow/$(PARTITION)/setup.tcl flow/lib/eco.tcl $(FLOW_LIB) constraints/$(PARTITION).sdc
	ECO_START=$(BUILD)/$(PARTITION)/eco.odb ECO_PLAN=$(ECO_PART)/plan.tcl BLOCK_BUILD=$(ECO_PART) \
	    $(call layout_command,$(THREADS_$(PARTITION))) -log $(ECO_PART)/route.log eco/$(PARTITION).tcl \
	    > /dev/null 2>&1 || { tail -30 $(ECO_PART)/route.log; exit 1; }
	@grep '^eco:' $(ECO_PART)/route.log

$(ECO_PART)/route.def $(ECO_PART)/route.v $(ECO_PART)/route.spef: $(ECO_PART)/route.odb ;

$(eval $(call eco_stage_rules,$(PARTITION),$(ECO_PART)))

# Views of the changed partition, one corner a session
ECO_VIEWS      := $(ECO_PART)/views_eco
ECO_VIEW_FILES := $(ECO_VIEWS)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(PARTITION)_$(corner).lib)

$(ECO_VIEWS)/$(PARTITION)_%.lib: $(ECO_PART)/eco.odb flow/$(PARTITION)/abstract.tcl
	CORNERS=$* STAGE=eco VIEW_DIR=$(ECO_VIEWS) BLOCK_BUILD=$(ECO_PART) $(LAYOUT) \
	    -log $(ECO_PART)/views_eco_$*.log flow/$(PARTITION)/abstract.tcl > /dev/null 2>&1 \
	    || { tail -30 $(ECO_PART)/views_eco_$*.log; exit 1; }

$(ECO_VIEWS)/$(PARTITION).lef: $(ECO_VIEWS)/$(PARTITION)_slow.lib

$(ECO_PART)/final.gds: $(ECO_PART)/eco.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_PART)/eco.def \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(GDS_LEFS_$(PARTITION)) --gds $(GDS_CELLS_$(PARTITION)) --out $@ > $(ECO_PART)/gds.log 2>&1 \
	    || { tail -5 $(ECO_PART)/gds.log; rm -f $@; exit 1; }

eco1-$(PARTITION): $(ECO_PART)/final.gds $(ECO_VIEW_FILES)

# ===========================================================================
# Top: the 1.0 routed top on the partition's new views
# ===========================================================================
# The top's logic and pins do not change. Its ECO stage times it with the
# changed partition's views and repairs only what that shows.
ECO_TOP := $(ECO_DIR)/$(TOP)

$(ECO_TOP)/route.odb: $(BUILD)/$(TOP)/eco.odb
	@mkdir -p $(@D)
	for suffix in def v spef odb; do cp -f $(BUILD)/$(TOP)/eco.$$suffix $(ECO_TOP)/route.$$suffix || exit 1; done

$(ECO_TOP)/route.def $(ECO_TOP)/route.v $(ECO_TOP)/route.spef: $(ECO_TOP)/route.odb ;

$(eval $(call eco_stage_rules,$(TOP),$(ECO_TOP),$(ECO_VIEWS),$(ECO_VIEW_FILES)))

$(ECO_TOP)/views_eco/$(TOP)_%.lib: $(ECO_TOP)/eco.odb flow/$(TOP)/abstract.tcl $(ECO_VIEW_FILES)
	CORNERS=$* VIEW_DIR=$(ECO_TOP)/views_eco BLOCK_BUILD=$(ECO_TOP) PARTITION_VIEWS=$(ECO_VIEWS) \
	    $(call layout_command,$(THREADS_$(TOP))) -log $(ECO_TOP)/views_eco_$*.log flow/$(TOP)/abstract.tcl \
	    > /dev/null 2>&1 || { tail -30 $(ECO_TOP)/views_eco_$*.log; exit 1; }

$(ECO_TOP)/views_eco/$(TOP).lef: $(ECO_TOP)/views_eco/$(TOP)_slow.lib

ECO_GDS_LEFS_$(TOP)  := $(filter-out $(VIEWS)/%,$(GDS_LEFS_$(TOP))) $(ECO_VIEWS)/$(PARTITION).lef
ECO_GDS_CELLS_$(TOP) := $(filter-out $(BUILD)/%,$(GDS_CELLS_$(TOP))) $(ECO_PART)/final.gds

$(ECO_TOP)/final.gds: $(ECO_TOP)/eco.odb scripts/stream_gds.py $(ECO_PART)/final.gds $(ECO_VIEWS)/$(PARTITION).lef
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_TOP)/eco.def \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(ECO_GDS_LEFS_$(TOP)) --gds $(ECO_GDS_CELLS_$(TOP)) --out $@ > $(ECO_TOP)/gds.log 2>&1 \
	    || { tail -5 $(ECO_TOP)/gds.log; rm -f $@; exit 1; }

# The top's sign-off configuration has no [frozen] table, because its ECO
# stage is expected to write the routed 1.0 top through unchanged.
eco1-$(TOP): $(ECO_TOP)/final.gds
	@cmp -s $(BUILD)/$(TOP)/eco.def $(ECO_TOP)/eco.def \
	    || { echo "the top's ECO stage changed its layout, which signoff/$(TOP)_eco1.toml does not judge"; exit 1; }

eco1-gds: $(ECO_PART)/final.gds $(ECO_TOP)/final.gds
eco1-views: $(ECO_VIEW_FILES)
eco1: eco1-gds eco1-views $(ECO_DIR)/designs/$(PARTITION).json $(ECO_DIR)/designs/$(TOP).json
	@cat $(ECO_PART)/eco_edit.summary

# Picture of the partition's ECO cells, the logic in one colour and the
# new flops in another. Highlights need OpenROAD's GUI, here offscreen.
ECO_PICTURE := QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads $(THREADS)

$(ECO_PART)/eco_cells.png: $(ECO_PART)/eco.odb eco/picture.tcl
	BLOCK_BUILD=$(ECO_PART) $(ECO_PICTURE) eco/picture.tcl > $(ECO_PART)/picture.log 2>&1 \
	    || { tail -20 $(ECO_PART)/picture.log; exit 1; }

eco1-picture: $(ECO_PART)/eco_cells.png
