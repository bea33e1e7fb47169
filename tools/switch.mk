# ---------------------------------------------------------------------------
# switch.mk : simulator and layout options of the switching run
# ---------------------------------------------------------------------------

# Netlist runs with the kit's cell and SRAM models
SWITCH_SIMULATE := $(SIMULATOR) sim -DFUNCTIONAL --top switch_tb --threads $(THREADS) --build-threads $(THREADS)

# Zero delay: the models' paths and checks off
SWITCH_ZERO_DELAY := -nospecify

# SDF delays: the latest of each triple, port wires annotated, and no timing
# checks, because the synchronizers' first stages would turn unknown.
SWITCH_SDF_DELAY := -notimingchecks -sdf_mtm max -sdf_port_wires

# The injected fault is a second top module.
SWITCH_FAULT_TOP := --top switch_arm_fault

# Reset and constant arcs are left out of the SDF unless asked for.
SWITCH_SDF_OPTIONS := -compute_unused_arcs -no_timestamp
