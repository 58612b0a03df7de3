# ---------------------------------------------------------------- the 128 MHz grade: sources
.PHONY: fast-sources
fast-sources: $(FAST_SRC)/applied


# ---------------------------------------------------------------- the 128 MHz grade: sign-off
# The sign-off command on both grade levels, the partition first, whose
# report the top's levels check reads. Each [frozen] table starts from
# release 1.3's final DEF of its level, so release 1.3 is built first.
FAST_CHANNEL := $(BUILD)/rdc_channel_fast
FAST_TOP     := $(BUILD)/rdc_top_fast
FAST_SPEF    := $(SIGNOFF_DIR)/rdc_top_fast/parasitics/slow_1p08V_125C.spef

.PHONY: signoff-rdc_channel_fast signoff-rdc_top_fast signoff-checks-fast
signoff-rdc_channel_fast: route-rdc_channel_fast $(CHANNEL)/final.odb
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/rdc_channel_fast.toml --out $(SIGNOFF_DIR)/rdc_channel_fast -j $(THREADS) $(SIGNOFF_RECORD) \
	    2>&1 | tee $(SIGNOFF_DIR)/rdc_channel_fast.log
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $(SIGNOFF_DIR)/rdc_channel_fast.log

signoff-rdc_top_fast: route-rdc_top_fast $(TOP)/final.odb fast-sources signoff-rdc_channel_fast
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/rdc_top_fast.toml --out $(SIGNOFF_DIR)/rdc_top_fast -j $(THREADS) $(SIGNOFF_RECORD) \
	    2>&1 | tee $(SIGNOFF_DIR)/rdc_top_fast.log
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $(SIGNOFF_DIR)/rdc_top_fast.log

# ---------------------------------------------------------------- the 128 MHz grade: the project's checks
# What the sign-off command does not measure, on the grade's layouts: the
# trunk report (sclk insertion and skew, dclk skew), idle power at 128 MHz,
# flat timing in every mode at both corners, scan shift, the four-state reset,
# the floorplan check against release 1.3's footprint, the spare report, the
# scan-enable slack and the hold cells by clock pair. They read what the
# routing and sign-off left.
.PHONY: idle-power-rdc_top_fast flat-timing-rdc_top_fast $(addprefix floorplan-check-routed-,$(GRADE_LEVELS))
idle-power-rdc_top_fast: $(FAST_SRC)/applied
	@mkdir -p $(POWER_DIR)/rdc_top_fast
	$(call idle_power,$(POWER_DIR)/rdc_top_fast,--top-build rdc_top_fast --block-build rdc_channel_fast \
	    --design designs/rdc_top_fast.json --sdc constraints/rdc_top_fast.func.sdc) \
	    2>&1 | tee $(POWER_DIR)/rdc_top_fast/idle_power.txt

flat-timing-rdc_top_fast:
	@mkdir -p $(FLAT_DIR)/rdc_top_fast
	$(call flat_timing,$(FLAT_DIR)/rdc_top_fast,$(FLAT_CORNERS),$(FAST_FLAT)) 2>&1 | tee $(FLAT_DIR)/rdc_top_fast/flat_timing.txt
FAST_FLAT := --top-build rdc_top_fast --block-build rdc_channel_fast --constraints rdc_top_fast

# The floorplan check on the routed level, held to release 1.3's footprint:
# the die, the pins, the macros and the keep-outs of its final DEF.
$(addprefix floorplan-check-routed-,$(GRADE_LEVELS)): floorplan-check-routed-%: $(BUILD)/%/final.odb
	python3 scripts/check_floorplan.py --design $* --def $(BUILD)/$*/final.def --start-def $(BUILD)/$*/2_2_scan.def \
	    --settings flow/$*.tcl $(addprefix --lef ,$($*_MACRO_VIEWS)) --released $(BUILD)/$($*_RELEASED)/final.def \
	    | tee $(BUILD)/$*/reports/floorplan_check_routed.txt
rdc_channel_fast_RELEASED := rdc_channel
rdc_top_fast_RELEASED     := rdc_top

signoff-checks-fast: signoff-rdc_top_fast
	$(MAKE) --no-print-directory trunk-report-rdc_top_fast TRUNK_LAYOUT=$(FAST_TOP)/final.odb TRUNK_SPEF=$(FAST_SPEF)
	$(MAKE) --no-print-directory $(foreach level,$(GRADE_LEVELS),scan-shift-$(level) four-state-$(level) \
	    floorplan-check-routed-$(level) spare-report-$(level) hold-pairs-$(level) reset-crossing-$(level))
	$(MAKE) --no-print-directory idle-power-rdc_top_fast flat-timing-rdc_top_fast
	$(MAKE) --no-print-directory scan-enable-slack SCAN_ENABLE_LEVELS="$(GRADE_LEVELS)"

signoff: signoff-rdc_channel_fast signoff-rdc_top_fast signoff-checks-fast

# ---------------------------------------------------------------- the 128 MHz grade: checks on their cases
# Each check that reads a layout must fail on its case with the grade's
# layouts too.
FLOORPLAN_FAST_BAD := tests/cases/footprint_fast_bad
.PHONY: test-layout-checks-bad-fast
test-layout-checks-bad-fast: signoff-rdc_top_fast
	@$(call expect_failure,tests/cases/trunk_report_bad,$(FAST_TOP)/trunk_report_bad.out,$(call trunk_report,$(FAST_TOP)/4_1_cts.odb,$(FAST_TOP)/trunk_report_bad,--edit tests/cases/trunk_report_bad/edit.tcl,rdc_channel_fast))
	@$(call expect_failure,tests/cases/scan_shift_bad,$(BUILD)/scan/scan_shift_fast_bad.out,$(call scan_shift,rdc_channel_fast,$(BUILD)/scan/scan_shift_fast_bad,--cut $$(cat tests/cases/scan_shift_bad/register)))
	@$(call expect_failure,tests/cases/four_state_bad,$(BUILD)/reset/four_state_fast_bad.out,$(call four_state,rdc_channel_fast,$(BUILD)/reset/four_state_fast_bad,--no-reset $$(cat tests/cases/four_state_bad/register)))
	@$(call expect_failure,$(POWER_BAD),$(POWER_DIR)/idle_power_fast_bad.out,$(call idle_power,$(POWER_DIR)/idle_power_fast_bad,--top-build rdc_top_fast --block-build rdc_channel_fast --design designs/rdc_top_fast.json --sdc constraints/rdc_top_fast.func.sdc --activity workload $(POWER_BAD)/workload.vcd $(POWER_BAD)/workload.log))
	@$(call expect_failure,$(FLAT_BAD),$(FLAT_DIR)/flat_timing_fast_slow.out,$(call flat_timing,$(FLAT_DIR)/flat_timing_fast_slow,slow,$(FAST_FLAT) --mode func --slow $$(cat $(FLAT_BAD)/slow)))
	@$(call expect_failure,$(FLAT_HOLD_BAD),$(FLAT_DIR)/flat_timing_fast_hold_margin.out,$(call flat_timing,$(FLAT_DIR)/flat_timing_fast_hold_margin,fast,$(FAST_FLAT) --mode func --hold-margin $$(cat $(FLAT_HOLD_BAD)/margin)))
	@$(call expect_failure,$(SCAN_ENABLE_BAD),$(BUILD)/scan_enable_slack_fast_bad.out,$(call scan_enable_slack,rdc_channel_fast,slow,RDC_ENABLE_PINS=$(SCAN_ENABLE_BAD)/pins.tcl))
	@$(call expect_failure,$(HOLD_PAIRS_BAD),$(BUILD)/hold_pairs_fast_bad.out,$(call hold_pairs,rdc_channel_fast,RDC_SIGNOFF_PARASITICS=$(HOLD_PAIRS_BAD)/parasitics))
	@mkdir -p $(BUILD)/footprint_fast_bad
	@sed -f $(FLOORPLAN_FAST_BAD)/edit.sed $(FAST_TOP)/final.def > $(BUILD)/footprint_fast_bad/final.def
	@! cmp -s $(FAST_TOP)/final.def $(BUILD)/footprint_fast_bad/final.def || { echo "FAIL: $(FLOORPLAN_FAST_BAD)/edit.sed changed nothing"; exit 1; }
	@$(call expect_failure,$(FLOORPLAN_FAST_BAD),$(BUILD)/footprint_fast_bad.out,python3 scripts/check_floorplan.py \
	    --design rdc_top_fast --def $(BUILD)/footprint_fast_bad/final.def --start-def $(FAST_TOP)/2_2_scan.def \
	    --settings flow/rdc_top_fast.tcl $(addprefix --lef ,$(rdc_top_fast_MACRO_VIEWS)) --released $(TOP)/final.def)
	@mkdir -p $(BUILD)/lef_footprint_bad
	@sed -f $(LEF_FOOTPRINT_BAD)/edit.sed $(FAST_CHANNEL)/rdc_channel_fast.lef > $(BUILD)/lef_footprint_bad/rdc_channel.lef
	@$(call expect_failure,$(LEF_FOOTPRINT_BAD),$(BUILD)/lef_footprint_bad.out,python3 scripts/compare_lef.py \
	    --released $(CHANNEL)/rdc_channel.lef --lef $(BUILD)/lef_footprint_bad/rdc_channel.lef --macro rdc_channel)
LEF_FOOTPRINT_BAD := tests/cases/lef_footprint_bad
test-layout-checks-bad: test-layout-checks-bad-fast

# ---------------------------------------------------------------- worst paths by unit
# The worst setup path into each unit of a level at a stage (UNIT_STAGE,
# placement by default) with its logic levels, in reports/unit_paths.STAGE.txt,
# and a picture of the level with the paths of UNIT_PICTURE drawn. They read
# what the stage left and rebuild nothing.
UNIT_STAGE   ?= 3_3_place
UNIT_PICTURE ?=
.PHONY: $(addprefix unit-paths-,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS))
$(addprefix unit-paths-,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS)): unit-paths-%:
	RDC_STAGE=$(UNIT_STAGE) $(call pnr_env,$*) $(PNR) $(PNR_OPTS) scripts/unit_paths.tcl 2>&1 | grep -v '^\[WARNING'
	python3 scripts/path_picture.py --def $(BUILD)/$*/$(UNIT_STAGE).def $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) \
	    $(call sram_lef,$*) $(filter %.lef,$($*_MACRO_VIEWS))) --cells $(BUILD)/$*/reports/unit_paths.$(UNIT_STAGE).cells.tsv \
	    $(addprefix --unit ,$(UNIT_PICTURE)) --out $(BUILD)/$*/reports/unit_paths.$(UNIT_STAGE).png

# ---------------------------------------------------------------- the 128 MHz grade: CI
# The grade's lock, design and bench checks on its patched copy (the
# partition's bench is the top's, so its run takes lock and design alone),
# and the early sign-off of the placed partition and the synthesized top.
.PHONY: ci-function-rdc_top_fast ci-function-rdc_channel_fast ci-early-rdc_channel_fast ci-early-rdc_top_fast
ci-function-rdc_top_fast: fast-sources
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/rdc_top_fast.toml --only lock,design,bench --out $(CI_DIR)/bench_rdc_top_fast -j $(CI_SIGNOFF_JOBS) \
	    2>&1 | tee $(CI_DIR)/bench_rdc_top_fast.log
	@grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/bench_rdc_top_fast.log

ci-function-rdc_channel_fast: fast-sources
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/rdc_channel_fast.toml --only lock,design --out $(CI_DIR)/design_rdc_channel_fast -j $(CI_SIGNOFF_JOBS) \
	    2>&1 | tee $(CI_DIR)/design_rdc_channel_fast.log
	@grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/design_rdc_channel_fast.log

ci-early-rdc_channel_fast: $(FAST_CHANNEL)/placed.odb
	@mkdir -p $(CI_DIR)
	$(call ci_early,rdc_channel_fast,$(FAST_CHANNEL)/placed.def)

ci-early-rdc_top_fast: $(FAST_TOP)/synth.v
	@mkdir -p $(CI_DIR)
	$(call ci_early,rdc_top_fast,$(FAST_TOP)/synth.v)

CI_STREAMS += grade
CI_STREAM_grade := function-rdc_top_fast function-rdc_channel_fast early-rdc_channel_fast early-rdc_top_fast
ci-test-checks: test-read-hold-hosts-bad
