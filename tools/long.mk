# ---------------------------------------------------------------------------
# long.mk : simulator command of the long simulation
# ---------------------------------------------------------------------------

# Functional SRAM models of the kit
LONG_KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LONG_MODELS   := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                   RM_IHPSG13_1P_512x64_c2_bm_bist,$(LONG_KIT_SRAM)/$(macro).v) \
                 $(LONG_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(LONG_KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Verilator in two states. One thread runs this model as fast as four,
# so the runs go side by side instead. The waived warnings come from the
# kit models and the bench's blocking style.
LONG_VERILATE := verilator --binary --timing -j $(THREADS) --threads 1 \
                 --timescale 1ns/1ps -DFUNCTIONAL -Wall -Wno-fatal \
                 -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
                 -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY

long_top = --top-module $(1) -Mdir $(2)

# Output goes through a line buffer so that a log shows the run as it goes.
LONG_RUN := stdbuf -oL
