# ---------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ---------------------------------------------------------------------------

THREADS     ?= 8

# Layout threads of each level, pinned so that a stage repeats exactly
THREADS_det_group ?= $(THREADS)
THREADS_tralee_rx ?= 8
layout_command = laypnr -exit -no_splash -threads $(1)

# Synthesis: gatesyn runs tools/synth.tcl, whose words are name value pairs.
SYNTH       := gatesyn tools/synth.tcl threads $(THREADS)

# Layout: laypnr runs the flow's OpenROAD scripts.
LAYOUT      := $(call layout_command,$(THREADS))

# Layout pictures: OpenROAD itself, since laypnr draws none.
PICTURE     := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Simulation and equivalence
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
EQUIV       := tools/equiv.sh

# Timing reports: OpenROAD, the timer that sign-off uses
TIMER       := openroad -exit -no_splash -threads $(THREADS)

# Clock tree options of the layout tool's own: its tree builder spends skew
# on timing unless -max_skew bounds it (ns).
LAYOUT_TREE_OPTIONS := -max_skew 0.15
