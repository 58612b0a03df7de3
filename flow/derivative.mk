# ---------------------------------------------------------------- the derivative rdc_top_1k
# Release 1.5 is a second part beside release 1.3.1: a top of its own,
# rdc_top_1k, whose four 1024x32 SRAMs each hold both segments of a head,
# around four copies of release 1.3's hardened partition as built (the
# partition's own level, rdc_channel, and its views). Its RTL and testbench
# are a copy under build/1k/src with release 1.3.1's patches (eco/), the
# grade's bench correction (fast/) and the derivative's own patches and new
# files (1k/) applied; rtl/ and tb/ stay as locked. Its settings source
# release 1.3's top and change the SRAM, the columns and the outline. The
# level's variables stand here, ahead of the rules that every level gets; its
# own rules are in flow/derivative_signoff.mk.
DERIVATIVE_TOPS := rdc_top_1k

D1K_SRC := $(BUILD)/1k/src
SRAM_1K := RM_IHPSG13_2P_1024x32_c2_bm_bist

rdc_top_1k_SRAM         := $(SRAM_1K)
rdc_top_1k_SRAM_COUNT   := 4
rdc_top_1k_SOURCES      := $(D1K_SRC)/applied
rdc_top_1k_RTL           = $(shell python3 scripts/rtl_files.py --dir $(D1K_SRC)/rtl --stop rdc_channel rdc_top_1k)
rdc_top_1k_LIBS         := $(CELL_LIB) $(call sram_lib,rdc_top_1k,slow_1p08V_125C)
rdc_top_1k_LEFS         := $(TECH_LEF) $(CELL_LEF) $(call sram_lef,rdc_top_1k)
rdc_top_1k_BLACKBOXES   := rdc_channel
rdc_top_1k_BLOCK_LEVELS := rdc_channel
rdc_top_1k_RESETS       := sclk_rst_n dclk_rst_n rclk_rst_n
rdc_top_1k_MACRO_VIEWS  := $(BUILD)/rdc_channel/rdc_channel.lef $(BUILD)/rdc_channel/rdc_channel_slow_1p08V_125C.lib
# release 1.3's pins, which the floorplan moves with the east edge and the channel
rdc_top_1k_PIN_PLACES   := $(rdc_top_PIN_PLACES)
rdc_top_1k_FLOW_MORE    := flow/rdc_top.tcl
rdc_top_1k_SDC_MORE     := $(foreach mode,$(MODES),constraints/rdc_top.$(mode).sdc)
rdc_top_1k_MODELS        = $(CELL_MODELS) $(KIT)/sg13g2_sram/verilog/$(SRAM_1K).v \
                           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
