# ---------------------------------------------------------------- the 128 MHz grade
# Release 1.4 closes the block at a 128 MHz sample clock as levels of its own,
# rdc_channel_fast and rdc_top_fast, beside release 1.3's and at its outline,
# pins and places. Their RTL and testbench are the main line's copy under
# build/src. Each level's settings
# and constraints source release 1.3's and change the clock, the outline and
# the pins, so that the grades differ in nothing else. The levels' variables
# stand here, ahead of the rules that every level gets; the grade's own rules
# are in flow/grade_signoff.mk.
GRADE_PARTITIONS := rdc_channel_fast
GRADE_TOPS       := rdc_top_fast
GRADE_LEVELS     := $(GRADE_PARTITIONS) $(GRADE_TOPS)

FAST_SRC     := $(SRC)

# ---- rdc_channel_fast
rdc_channel_fast_MODULE      := rdc_channel
rdc_channel_fast_SOURCES     := $(FAST_SRC)/applied
rdc_channel_fast_RTL          = $(shell python3 scripts/rtl_files.py --dir $(FAST_SRC)/rtl rdc_channel)
rdc_channel_fast_LIBS        := $(CELL_LIB)
rdc_channel_fast_LEFS        := $(TECH_LEF) $(CELL_LEF)
rdc_channel_fast_BLACKBOXES  :=
rdc_channel_fast_RESETS      := sclk_rst_n rclk_rst_n
rdc_channel_fast_MACRO_VIEWS :=
rdc_channel_fast_PIN_PLACES  := flow/rdc_channel_fast.pins.tcl
rdc_channel_fast_FLOW_MORE   := flow/rdc_channel.tcl flow/rdc_channel_fast.pins.tcl
rdc_channel_fast_SDC_MORE    := constraints/sclk_fast.sdc $(foreach mode,$(MODES),constraints/rdc_channel.$(mode).sdc)

# ---- rdc_top_fast
rdc_top_fast_MODULE       := rdc_top
rdc_top_fast_SOURCES      := $(FAST_SRC)/applied
rdc_top_fast_RTL           = $(shell python3 scripts/rtl_files.py --dir $(FAST_SRC)/rtl --stop rdc_channel rdc_top)
rdc_top_fast_LIBS         := $(CELL_LIB) $(SRAM_LIB)
rdc_top_fast_LEFS         := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
rdc_top_fast_BLACKBOXES   := rdc_channel
rdc_top_fast_BLOCK_LEVELS := rdc_channel_fast
rdc_top_fast_RESETS       := sclk_rst_n dclk_rst_n rclk_rst_n
rdc_top_fast_MACRO_VIEWS  := $(BUILD)/rdc_channel_fast/rdc_channel_fast.lef $(BUILD)/rdc_channel_fast/rdc_channel_fast_slow_1p08V_125C.lib
rdc_top_fast_PIN_PLACES   := $(rdc_top_PIN_PLACES)
rdc_top_fast_FLOW_MORE    := flow/rdc_top.tcl
rdc_top_fast_SDC_MORE     := constraints/sclk_fast.sdc $(foreach mode,$(MODES),constraints/rdc_top.$(mode).sdc)
rdc_top_fast_MODELS        = $(rdc_top_MODELS)
rdc_channel_fast_MODELS    = $(rdc_channel_MODELS)
