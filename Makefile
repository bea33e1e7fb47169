# ---------------------------------------------------------------------------
# Makefile : synthesis, floorplan and placement of both levels
# ---------------------------------------------------------------------------

include tools/tools.mk

BUILD     ?= build
PARTITION := det_group
TOP       := tralee_rx
LEVELS    := $(PARTITION) $(TOP)
MODES     := wide nonly shift
CORNERS   := slow typ fast

KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: all synth floorplan place abstract timing pictures route-picture check-floorplan equiv signoff-function signoff-early ci clean FORCE
all: place

# ===========================================================================
# Sources of each level
# ===========================================================================
# File names are relative to a source root. The package comes first; the
# top sees the partition as its port list only.
SRC_COMMON    := rtl/common/tralee_pkg.sv $(filter-out rtl/common/tralee_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SRC_det_group := $(SRC_COMMON) $(sort $(wildcard rtl/det_group/*.sv))
SRC_tralee_rx := $(SRC_COMMON) $(sort $(wildcard rtl/top/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) rtl/det_group/det_group.sv

# The layout stages implement the sources of this checkout. SOURCE names
# another source root with the same tree.
SOURCE ?= .
RTL_COMMON    := $(addprefix $(SOURCE)/,$(SRC_COMMON))
RTL_det_group := $(addprefix $(SOURCE)/,$(SRC_det_group))
RTL_tralee_rx := $(addprefix $(SOURCE)/,$(SRC_tralee_rx))

SRAMS_det_group := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMS_tralee_rx := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The top is built on the routed partition's views.
VIEWS := $(BUILD)/$(PARTITION)/views_eco

# The routed databases that sign-off, the own checks and the hand-off read:
# each level's ECO stage.
FINAL_$(PARTITION)     := $(BUILD)/$(PARTITION)
FINAL_$(TOP)           := $(BUILD)/$(TOP)
FINAL_RTL_$(PARTITION) := $(RTL_$(PARTITION))
FINAL_RTL_$(TOP)       := $(RTL_$(TOP))
SIGNOFF_CONFIGS        := $(PARTITION) $(TOP)
FINAL_VIEWS      := $(FINAL_$(PARTITION))/views_eco
FINAL_VIEW_FILES := $(FINAL_VIEWS)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(FINAL_VIEWS)/$(PARTITION)_$(corner).lib)
SYNTH_LIBS_det_group := $(CELL_LIB) $(foreach m,$(SRAMS_det_group),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_LIBS_tralee_rx := $(CELL_LIB) $(foreach m,$(SRAMS_tralee_rx),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                        $(VIEWS)/$(PARTITION)_slow.lib
SYNTH_LEFS_det_group := $(CELL_LEF) $(foreach m,$(SRAMS_det_group),$(KIT)/sg13g2_sram/lef/$(m).lef)
SYNTH_LEFS_tralee_rx := $(CELL_LEF) $(foreach m,$(SRAMS_tralee_rx),$(KIT)/sg13g2_sram/lef/$(m).lef) \
                        $(VIEWS)/$(PARTITION).lef
BLACKBOX_tralee_rx   := $(PARTITION)

FLOW_LIB := $(filter-out flow/lib/eco.tcl,$(sort $(wildcard flow/lib/*.tcl)))

# ===========================================================================
# Content stamps
# ===========================================================================
# A stamp holds the checksums of a stage's inputs and its settings. It is
# rewritten only when that content changes, so a stage reruns only then,
# whatever the files' dates say.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The same for sources named relative to a source root ($(1) and $(2)),
# so that a stamp does not change with the root's place
define source_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(4))'; cd $(1) && sha256sum $(2) && cd $(CURDIR) && sha256sum $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ===========================================================================
# Synthesis
# ===========================================================================
define synth_rules
$(BUILD)/$(1)/synth.stamp: FORCE $$(RTL_$(1))
	$$(call source_stamp,$(SOURCE),$$(SRC_$(1)),$$(SYNTH_LIBS_$(1)) constraints/$(1).sdc tools/synth.tcl tools/tools.mk,$(SYNTH))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth.stamp
	SIGNOFF_MODE=wide SCAN_ENABLE_FREE=1 $(SYNTH) top $(1) out $(BUILD)/$(1)/synth \
	    rtl "$$(RTL_$(1))" libs "$$(SYNTH_LIBS_$(1))" lefs "$$(SYNTH_LEFS_$(1))" \
	    blackbox "$$(BLACKBOX_$(1))" sdc constraints/$(1).sdc sdc_dir /opt/signoff \
	    > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/synth_results.txt

synth-$(1): $(BUILD)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ===========================================================================
# Layout stages
# ===========================================================================
# Each stage reads the one before and leaves STAGE.odb and STAGE.def.
VIEW_FILES := $(VIEWS)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(PARTITION)_$(corner).lib)
VIEWS_det_group :=
VIEWS_tralee_rx := $(VIEW_FILES)

define stage_rules
$(BUILD)/$(1)/$(2).stamp: FORCE $(3) $$(VIEWS_$(1))
	$$(call stamp,$(3) $$(VIEWS_$(1)) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $$(FLOW_LIB) constraints/$(1).sdc tools/tools.mk,$$(call layout_command,$$(THREADS_$(1))))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	BLOCK_BUILD=$(BUILD)/$(1) PARTITION_VIEWS=$(VIEWS) $$(call layout_command,$$(THREADS_$(1))) -log $(BUILD)/$(1)/$(2).log \
	    flow/$(1)/$(2).tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }

$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,$(BUILD)/$(level)/synth/synth.v)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,$(BUILD)/$(level)/floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,$(BUILD)/$(level)/pdn.odb)))

# ===========================================================================
# Partition views
# ===========================================================================
# The top reads the routed partition's LEF and one Liberty view per corner,
# each written in a session of its own (rules below, with the tree stages).
abstract: $(VIEW_FILES)

$(BUILD)/$(TOP)/synth.stamp: $(VIEW_FILES)

# ===========================================================================
# Timing of each mode, slow corner
# ===========================================================================
define timing_rules
$(BUILD)/$(1)/place.$(2).timing: $(BUILD)/$(1)/place.odb flow/report.tcl constraints/$(1).sdc
	BLOCK=$(1) STAGE=place SIGNOFF_MODE=$(2) BLOCK_BUILD=$(BUILD)/$(1) PARTITION_VIEWS=$(VIEWS) \
	    $(TIMER) flow/report.tcl > $(BUILD)/$(1)/place.$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/place.$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call timing_rules,$(level),$(mode)))))

timing: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(BUILD)/$(level)/place.$(mode).timing))
	@for report in $^; do echo "$$report"; head -4 $$report; done

# ===========================================================================
# Pictures of the placed levels and of the routed partition
# ===========================================================================
define picture_rules
$(BUILD)/%/$(1).png: $(BUILD)/%/$(1).odb flow/picture.tcl
	BLOCK=$$* STAGE=$(1) BLOCK_BUILD=$(BUILD)/$$* PARTITION_VIEWS=$(VIEWS) $(PICTURE) \
	    flow/picture.tcl > $(BUILD)/$$*/picture_$(1).log 2>&1 || { tail -20 $(BUILD)/$$*/picture_$(1).log; exit 1; }

# A small copy for the records
$(BUILD)/%/$(1)_small.png: $(BUILD)/%/$(1).png
	convert $$< -resize 800x $$@
endef
$(foreach stage,place route,$(eval $(call picture_rules,$(stage))))

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place_small.png)

route-picture: $(foreach level,$(LEVELS),$(BUILD)/$(level)/route_small.png)

# ===========================================================================
# Levels in order: the partition first
# ===========================================================================
synth: synth-$(PARTITION) synth-$(TOP)
floorplan: floorplan-$(PARTITION) floorplan-$(TOP)
place: place-$(PARTITION) place-$(TOP)

check-floorplan: place
	python3 scripts/check_floorplan.py --partition $(BUILD)/$(PARTITION)/place.def \
	    --top $(BUILD)/$(TOP)/place.def --partition-lef $(VIEWS)/$(PARTITION).lef

# ===========================================================================
# Equivalence of the placed partition
# ===========================================================================
$(BUILD)/$(PARTITION)/equiv.pass: $(BUILD)/$(PARTITION)/place.odb
	$(EQUIV) $(PARTITION) $(BUILD)/$(PARTITION)/place.v $(BUILD)/$(PARTITION)/synth/stages \
	    $(BUILD)/$(PARTITION)/equiv $(RTL_$(PARTITION)) > $(BUILD)/$(PARTITION)/equiv.log 2>&1 \
	    || { tail -5 $(BUILD)/$(PARTITION)/equiv.log; exit 1; }
	@tail -1 $(BUILD)/$(PARTITION)/equiv.log | tee $@

equiv: $(BUILD)/$(PARTITION)/equiv.pass

# ===========================================================================
# Sign-off
# ===========================================================================
# The function checks need only the sources. The early checks judge the
# constraints and taps of each placed level.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

signoff-function:
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) \
	        --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

signoff-early: place
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --early $(BUILD)/$$level/place.def -j $(THREADS) \
	        --out $(BUILD)/signoff/$$level.early || exit 1; \
	done

# ===========================================================================
# Continuous integration
# ===========================================================================
# The own checks that take minutes run in CI too; the long and switching
# simulations (an hour or more together) run under make signoff.
CI_OWN_CHECKS := check-registers flat-timing check-layout scan-sim xprop-sim \
                 check-registers-bad flat-timing-bad check-layout-bad scan-sim-bad xprop-sim-bad

ci: place timing check-floorplan equiv signoff-early signoff-function route gds $(CI_OWN_CHECKS)

# build/ may be a link to a cache folder: only its contents go.
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# Stages and checks behind the routed partition, each in its own include
include $(sort $(wildcard mk/*.mk))
include tools/equiv.mk
include tools/mutants.mk

# ===========================================================================
# Partition clock tree, routing and views behind the tree
# ===========================================================================
# The global route is judged (overflow, slack) before the detailed route
# is started, so each is a stage of its own.
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,$(BUILD)/$(level)/place.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),grt,$(BUILD)/$(level)/cts.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,$(BUILD)/$(level)/grt.odb)))

# A stage writes its DEF and netlist after the database, and the routed
# stage its extraction, so a rule that reads them waits for the database.
define stage_outputs
$(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).v: $(BUILD)/$(1)/$(2).odb ;
endef
$(foreach level,$(LEVELS),$(foreach stage,floorplan pdn place cts grt route, \
    $(eval $(call stage_outputs,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/route.spef: $(BUILD)/$(level)/route.odb ;))

# The tree builder's own options come from the tool include.
export TREE_OPTIONS := $(LAYOUT_TREE_OPTIONS)

TREE_STAGES := cts grt route eco
TREE_CORNERS := slow fast

# One session for each stage, mode and corner, as sign-off times them
define tree_timing_rules
$(BUILD)/$(1)/$(2).$(3).$(4).timing: $(BUILD)/$(1)/$(2).odb flow/timing.tcl constraints/$(1).sdc
	BLOCK=$(1) STAGE=$(2) SIGNOFF_MODE=$(3) CORNERS=$(4) BLOCK_BUILD=$(BUILD)/$(1) PARTITION_VIEWS=$(VIEWS) \
	    $$(call layout_command,$$(THREADS_$(1))) -log $(BUILD)/$(1)/$(2).$(3).$(4).log flow/timing.tcl > /dev/null 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(2).$(3).$(4).log; exit 1; }

timing-$(2): $(BUILD)/$(1)/$(2).$(3).$(4).timing
endef
$(foreach level,$(LEVELS),$(foreach stage,$(TREE_STAGES),$(foreach mode,$(MODES),$(foreach corner,$(TREE_CORNERS), \
    $(eval $(call tree_timing_rules,$(level),$(stage),$(mode),$(corner)))))))

# Views of a stage behind the tree, one corner a session, in views_STAGE
define tree_view_rules
$(BUILD)/$(PARTITION)/views_$(1)/$(PARTITION)_$(2).lib: $(BUILD)/$(PARTITION)/$(1).odb flow/$(PARTITION)/abstract.tcl
	CORNERS=$(2) STAGE=$(1) VIEW_DIR=$(BUILD)/$(PARTITION)/views_$(1) BLOCK_BUILD=$(BUILD)/$(PARTITION) $(LAYOUT) \
	    -log $(BUILD)/$(PARTITION)/views_$(1)_$(2).log flow/$(PARTITION)/abstract.tcl > /dev/null 2>&1 \
	    || { tail -30 $(BUILD)/$(PARTITION)/views_$(1)_$(2).log; exit 1; }

views-$(1): $(BUILD)/$(PARTITION)/views_$(1)/$(PARTITION)_$(2).lib
endef
$(foreach stage,$(TREE_STAGES),$(foreach corner,$(CORNERS),$(eval $(call tree_view_rules,$(stage),$(corner)))))

$(foreach stage,$(TREE_STAGES),$(eval $(BUILD)/$(PARTITION)/views_$(stage)/$(PARTITION).lef: \
    $(BUILD)/$(PARTITION)/views_$(stage)/$(PARTITION)_slow.lib))

cts: $(addprefix cts-,$(LEVELS))
grt: $(addprefix grt-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))

.PHONY: cts grt route $(addprefix timing-,$(TREE_STAGES)) $(addprefix views-,$(TREE_STAGES))

# ===========================================================================
# GDS of each level
# ===========================================================================
# The routed DEF is streamed with the layouts of the cells, the SRAMs and,
# at the top, the partition's own GDS.
SRAM_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# A Python with the KLayout module
PYTHON_EXE ?= python3
GDS_LEFS_det_group := $(CELL_LEF) $(foreach m,$(SRAMS_det_group),$(SRAM_REF)/lef/$(m).lef)
GDS_LEFS_tralee_rx := $(CELL_LEF) $(foreach m,$(SRAMS_tralee_rx),$(SRAM_REF)/lef/$(m).lef) $(VIEWS)/$(PARTITION).lef
GDS_CELLS_det_group := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS_det_group),$(SRAM_REF)/gds/$(m).gds)
GDS_CELLS_tralee_rx := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS_tralee_rx),$(SRAM_REF)/gds/$(m).gds) \
                       $(BUILD)/$(PARTITION)/final.gds

define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/eco.odb scripts/stream_gds.py $$(filter $(BUILD)/%,$$(GDS_CELLS_$(1)))
	$$(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/$(1)/eco.def \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $$(GDS_LEFS_$(1)) --gds $$(GDS_CELLS_$(1)) --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 \
	    || { tail -5 $(BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }

gds-$(1): $(BUILD)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

gds: $(addprefix gds-,$(LEVELS))
.PHONY: gds $(addprefix gds-,$(LEVELS))

# ===========================================================================
# Sign-off of both levels
# ===========================================================================
# The sign-off command judges each level, partition first, each run in a
# folder of its own. The project's own checks then cover what it does not
# measure; each of them is also run on its bad inputs. make -k signoff runs
# every one of them whatever fails before.
OWN_CHECKS := model-test unit-clk check-registers equiv-top flat-timing min-phase check-layout scan-sim xprop-sim switch-sim long-sim
OWN_CHECKS_BAD := model-test-bad unit-clk-bad check-registers-bad equiv-top-bad flat-timing-bad min-phase-bad check-layout-bad scan-sim-bad xprop-sim-bad switch-sim-bad

# ===========================================================================
# Model tests
# ===========================================================================
# The channelizer's responses and the carrier sweep of every channel, with
# eight seeds at the sweep's levels and at 70 dB-Hz, and the R2 meter that
# release 1.0 lost (seed 2, channel 4 at -15.5 kHz, 80 dB-Hz). The bad
# inputs put the channelizer's earlier stage-2 split back, which must lose
# meters between sub-bands, and the 1.0 rank, which must lose that meter.
MODEL_TEST_DIR    := $(BUILD)/model
MODEL_ENV         := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1
MODEL_SWEEP_SEEDS := 1 2 3 4 5 6 7 8
MODEL_CASE        := --seed 2 --kinds r2 --cn0-r2 80 --offsets -15.5

model-test:
	@mkdir -p $(MODEL_TEST_DIR)
	$(MODEL_ENV) python3 model/test_channelizer.py > $(MODEL_TEST_DIR)/channelizer.log 2>&1 \
	    || { tail -20 $(MODEL_TEST_DIR)/channelizer.log; exit 1; }
	$(MODEL_ENV) python3 model/test_decoder.py > $(MODEL_TEST_DIR)/decoder.log 2>&1 \
	    || { tail -20 $(MODEL_TEST_DIR)/decoder.log; exit 1; }
	$(MODEL_ENV) python3 model/test_sweep.py --processes 4 $(MODEL_CASE) > $(MODEL_TEST_DIR)/sweep_case.log 2>&1 \
	    || { tail -20 $(MODEL_TEST_DIR)/sweep_case.log; exit 1; }
	failed=0; for seed in $(MODEL_SWEEP_SEEDS); do for level in low 70; do \
	    levels=$$(test $$level = 70 && echo "--cn0-r2 70 --cn0-n 70"); \
	    $(MODEL_ENV) python3 model/test_sweep.py --processes 4 --seed $$seed $$levels \
	        > $(MODEL_TEST_DIR)/sweep_$${seed}_$$level.log 2>&1 || { grep -h '^MISS\|^  hit' $(MODEL_TEST_DIR)/sweep_$${seed}_$$level.log; failed=1; }; \
	    echo "seed $$seed, $$level: $$(tail -1 $(MODEL_TEST_DIR)/sweep_$${seed}_$$level.log)"; done; done; exit $$failed

model-test-bad:
	@mkdir -p $(MODEL_TEST_DIR)
	if $(MODEL_ENV) python3 model/test_sweep.py --processes 4 --chan-a-case tests/cases/sweep_r1_chan_a.json \
	    > $(MODEL_TEST_DIR)/sweep_bad.log 2>&1; then echo "model-test-bad: the sweep passed a bad input"; exit 1; fi
	grep -q 'SWEEP FAIL' $(MODEL_TEST_DIR)/sweep_bad.log
	tail -1 $(MODEL_TEST_DIR)/sweep_bad.log
	if $(MODEL_ENV) python3 model/test_sweep.py --processes 4 $(MODEL_CASE) --rank offset \
	    > $(MODEL_TEST_DIR)/sweep_case_bad.log 2>&1; then echo "model-test-bad: the 1.0 rank kept the meter"; exit 1; fi
	grep -q '^MISS r2 channel 4 offset -15.50 kHz' $(MODEL_TEST_DIR)/sweep_case_bad.log
	grep '^MISS' $(MODEL_TEST_DIR)/sweep_case_bad.log

.PHONY: model-test model-test-bad

# SIGNOFF_FLAGS=--record writes the figures of a whole run to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Each level's run is a target of its own.
define signoff_level_rules
signoff-$(1): gds-$(1)
	signoff run signoff/$(1).toml -j $(THREADS) --out $(BUILD)/signoff/$(1) $(SIGNOFF_FLAGS)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level_rules,$(level))))

# The top's layout and levels checks read the partition's verdict on the
# same GDS, so the partition's run must have ended first. Both levels run
# one after the other, whatever the first gives.
signoff-levels: gds
	failed=0; for config in $(SIGNOFF_CONFIGS); do $(MAKE) --no-print-directory signoff-$$config || failed=1; done; exit $$failed

# The sign-off levels start first, in the background, and the own checks
# run three at a time beside them, so that the long simulations do not hold
# back the sign-off command. The levels run the command directly: a second
# make beside the first would check the same content stamps at once. Every
# result is waited for.
signoff: gds
	@{ failed=0; for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) --out $(BUILD)/signoff/$$config $(SIGNOFF_FLAGS) || failed=1; done; \
	    exit $$failed; } > $(BUILD)/signoff-levels.log 2>&1 & levels=$$!; \
	$(MAKE) --no-print-directory -k -j3 $(OWN_CHECKS) $(OWN_CHECKS_BAD); own=$$?; \
	wait $$levels; status=$$?; grep -h "^SIGNOFF\|^PASS\|^FAIL\|^ERROR\|^OPEN" $(BUILD)/signoff-levels.log; \
	echo "sign-off levels exit $$status, own checks exit $$own"; test $$status = 0 -a $$own = 0

.PHONY: signoff signoff-levels $(addprefix signoff-,$(LEVELS))

# ===========================================================================
# Hand-off views
# ===========================================================================
# Each level's GDS, LEF, routed netlist, Liberty view and SPEF per corner
# and SDC per mode, all from its routed database, with a MANIFEST. make
# handoff empties the folders and collects every file again.
HANDOFF   := $(BUILD)/handoff
TOP_VIEWS := $(BUILD)/$(TOP)/views_eco
ABSTRACTS_det_group = $(FINAL_VIEWS)
ABSTRACTS_tralee_rx = $(FINAL_$(TOP))/views_eco

$(TOP_VIEWS)/$(TOP)_%.lib: $(BUILD)/$(TOP)/eco.odb flow/$(TOP)/abstract.tcl $(VIEW_FILES)
	CORNERS=$* VIEW_DIR=$(TOP_VIEWS) BLOCK_BUILD=$(BUILD)/$(TOP) PARTITION_VIEWS=$(VIEWS) \
	    $(call layout_command,$(THREADS_$(TOP))) -log $(BUILD)/$(TOP)/views_eco_$*.log flow/$(TOP)/abstract.tcl \
	    > /dev/null 2>&1 || { tail -30 $(BUILD)/$(TOP)/views_eco_$*.log; exit 1; }

$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/$(TOP)_slow.lib

# The session of each corner's view also writes that corner's extraction.
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS), \
    $(eval $(FINAL_$(level))/eco.$(corner).view.spef: $(ABSTRACTS_$(level))/$(level)_$(corner).lib ;)))

# One SDC per mode, resolved in a session of its own on the routed level and
# its sign-off corners, so that it needs neither SIGNOFF_MODE nor the
# sign-off command's helper.
define handoff_sdc_rules
$(FINAL_$(1))/sdc_eco/$(1)_$(2).sdc: $(FINAL_$(1))/eco.odb constraints/$(1).sdc scripts/handoff_sdc.tcl \
        $(foreach corner,$(TREE_CORNERS),$(FINAL_$(1))/eco.$(corner).view.spef) $(if $(filter $(TOP),$(1)),$(FINAL_VIEW_FILES))
	@mkdir -p $$(@D)
	BLOCK=$(1) SIGNOFF_MODE=$(2) CORNERS="$(TREE_CORNERS)" SDC_OUT=$$@ BLOCK_BUILD=$(FINAL_$(1)) PARTITION_VIEWS=$(FINAL_VIEWS) \
	    $(foreach corner,$(TREE_CORNERS),SPEF_$(corner)=$(FINAL_$(1))/eco.$(corner).view.spef) \
	    $$(call layout_command,$$(THREADS_$(1))) -log $(FINAL_$(1))/sdc_eco_$(2).log scripts/handoff_sdc.tcl \
	    > /dev/null 2>&1 || { tail -30 $(FINAL_$(1))/sdc_eco_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# Each file of a level as the collector's words: kind, corner, mode, source
# and name in the hand-off folder, with '-' where it serves every corner or
# mode.
handoff_files = \
    --file gds     -         -       $(FINAL_$(1))/final.gds                     $(1).gds \
    --file lef     -         -       $(ABSTRACTS_$(1))/$(1).lef                  $(1).lef \
    --file netlist -         -       $(FINAL_$(1))/eco.v                         $(1).v \
    $(foreach corner,$(CORNERS), \
    --file liberty $(corner) -       $(ABSTRACTS_$(1))/$(1)_$(corner).lib        $(1)_$(corner).lib \
    --file spef    $(corner) -       $(FINAL_$(1))/eco.$(corner).view.spef     $(1)_$(corner).spef) \
    $(foreach mode,$(MODES), \
    --file sdc     -         $(mode) $(FINAL_$(1))/sdc_eco/$(1)_$(mode).sdc    $(1)_$(mode).sdc)

# The sources are the words that name a file of the build.
handoff_sources = $(filter $(BUILD)/%,$(call handoff_files,$(1)))

define handoff_level_rules
handoff-$(1): $$(call handoff_sources,$(1))
	rm -rf $(HANDOFF)/$(1)
	python3 scripts/handoff_collect.py --level $(1) --database $(FINAL_$(1))/eco.odb \
	    --out $(HANDOFF)/$(1) $$(call handoff_files,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

handoff: $(addprefix handoff-,$(LEVELS))
	@cat $(addsuffix /MANIFEST,$(addprefix $(HANDOFF)/,$(LEVELS)))

# The collector on a bad input: a missing netlist and a view older than its
# database must each stop it, and then no folder is left.
HANDOFF_BAD := $(BUILD)/handoff_bad

handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	echo view > $(HANDOFF_BAD)/old.lef
	touch -d '1 hour ago' $(HANDOFF_BAD)/old.lef
	echo database > $(HANDOFF_BAD)/route.odb
	if python3 scripts/handoff_collect.py --level bad --database $(HANDOFF_BAD)/route.odb --out $(HANDOFF_BAD)/missing \
	    --file netlist - - $(HANDOFF_BAD)/route.v bad.v > $(HANDOFF_BAD)/missing.log 2>&1; then \
	    echo "handoff-bad: a missing netlist was collected"; exit 1; fi
	grep -q 'route.v is missing' $(HANDOFF_BAD)/missing.log
	if python3 scripts/handoff_collect.py --level bad --database $(HANDOFF_BAD)/route.odb --out $(HANDOFF_BAD)/old \
	    --file lef - - $(HANDOFF_BAD)/old.lef bad.lef > $(HANDOFF_BAD)/old.log 2>&1; then \
	    echo "handoff-bad: a view older than its database was collected"; exit 1; fi
	grep -q 'old.lef is older than' $(HANDOFF_BAD)/old.log
	test ! -e $(HANDOFF_BAD)/missing && test ! -e $(HANDOFF_BAD)/old
	@echo "handoff-bad: the collector refused both bad inputs"

.PHONY: handoff handoff-bad $(addprefix handoff-,$(LEVELS))
