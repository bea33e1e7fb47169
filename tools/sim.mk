# ---------------------------------------------------------------------------
# sim.mk : simulator command lines for netlist runs
# ---------------------------------------------------------------------------

# Cell and SRAM models of the kit
SIM_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS     := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_CORE := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
sim_sram       = $(SIM_KIT)/sg13g2_sram/verilog/$(1).v

# Netlists run in four states from an unknown start, without delays or
# timing checks, with the SRAMs' functional models.
SIM_NETLIST := $(SIMULATOR) sim -nospecify --timescale 1ns/1ps -DFUNCTIONAL --threads $(THREADS)

sim_top     = --top $(1)
sim_include = $(addprefix +incdir+,$(1))

# Log lines kept for a failed run. Lockup latches and their output nets
# share names in the netlist, which the simulator reports on every run.
SIM_LOG_FILTER := grep -v 'names an instance'
