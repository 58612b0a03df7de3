# ---------------------------------------------------------------- the derivative: sources
# The derivative's RTL and testbench: the main line's patches (eco/, fast/
# and fix/, see the Makefile's sources), then the derivative's patches and new
# files (1k/). Its top's patch renames rdc_top.sv to rdc_top_1k.sv.
D1K_PATCHES := $(SRC_PATCHES) $(sort $(wildcard 1k/*.patch))
D1K_FILES   := $(sort $(wildcard 1k/*.sv))

$(BUILD)/1k/sources.sha256: FORCE
	@mkdir -p $(BUILD)/1k
	@scripts/stamp.sh $@ $(wildcard rtl/*.sv) $(wildcard tb/*) $(D1K_PATCHES) $(D1K_FILES)
$(D1K_SRC)/applied: $(BUILD)/1k/sources.sha256
	rm -rf $(D1K_SRC)
	mkdir -p $(D1K_SRC)
	cp -r rtl tb $(D1K_SRC)/
	for patch in $(D1K_PATCHES); do patch -p1 --batch --no-backup-if-mismatch -d $(D1K_SRC) < $$patch; done
	cp $(D1K_FILES) $(D1K_SRC)/rtl/
	cp $< $@

.PHONY: d1k-sources
d1k-sources: $(D1K_SRC)/applied


# ---------------------------------------------------------------- the derivative: sign-off
# The sign-off command on the derivative, after release 1.3's partition, whose
# views and report it reads, and release 1.3's top, whose interface starts its
# [frozen] table.
D1K_TOP  := $(BUILD)/rdc_top_1k
D1K_SPEF := $(SIGNOFF_DIR)/rdc_top_1k/parasitics/slow_1p08V_125C.spef

.PHONY: signoff-rdc_top_1k signoff-checks-1k
signoff-rdc_top_1k: route-rdc_top_1k $(D1K_TOP)/released_interface.def d1k-sources signoff-rdc_channel
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/rdc_top_1k.toml --out $(SIGNOFF_DIR)/rdc_top_1k -j $(THREADS) $(SIGNOFF_RECORD) \
	    2>&1 | tee $(SIGNOFF_DIR)/rdc_top_1k.log
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $(SIGNOFF_DIR)/rdc_top_1k.log

# Release 1.3's top as [frozen] compares with it: its header, die, pins and
# partitions under the derivative's module name, which the sign-off command
# reads without release 1.3's SRAM views.
$(D1K_TOP)/released_interface.def: $(TOP)/final.odb scripts/def_interface.py
	@mkdir -p $(D1K_TOP)
	python3 scripts/def_interface.py --def $(TOP)/final.def --design rdc_top_1k --keep rdc_channel --out $@

# ---------------------------------------------------------------- the derivative: the project's checks
# What the sign-off command does not measure, on the derivative's layout: the
# trunk report (sclk insertion and skew, dclk skew), idle power, flat timing
# with the released partition in every mode at both corners, scan shift, the
# four-state reset, the floorplan check (the derived outline, its band, the
# partitions and the west and east pins held to release 1.3's), the spare
# report, the scan-enable slack, the hold cells by clock pair and the SRAM
# address registers. They read what the routing and sign-off left.
D1K_OPTIONS := --top rdc_top_1k --top-build rdc_top_1k --block-build rdc_channel
D1K_FLAT    := $(D1K_OPTIONS) --constraints rdc_top_1k
D1K_POWER   := $(D1K_OPTIONS) --design designs/rdc_top_1k.json --sdc constraints/rdc_top_1k.func.sdc

.PHONY: idle-power-rdc_top_1k flat-timing-rdc_top_1k floorplan-check-routed-rdc_top_1k
idle-power-rdc_top_1k: $(D1K_SRC)/applied
	@mkdir -p $(POWER_DIR)/rdc_top_1k
	$(call idle_power,$(POWER_DIR)/rdc_top_1k,$(D1K_POWER),rdc_top_1k) 2>&1 | tee $(POWER_DIR)/rdc_top_1k/idle_power.txt

flat-timing-rdc_top_1k:
	@mkdir -p $(FLAT_DIR)/rdc_top_1k
	$(call flat_timing,$(FLAT_DIR)/rdc_top_1k,$(FLAT_CORNERS),$(D1K_FLAT),rdc_top_1k) 2>&1 | tee $(FLAT_DIR)/rdc_top_1k/flat_timing.txt

# The floorplan check on the routed derivative: its band, and the partitions
# and the west and east pins where release 1.3's final DEF has them.
floorplan_check_1k = python3 scripts/check_floorplan.py --design rdc_top_1k --def $(1) --start-def $(D1K_TOP)/2_2_scan.def \
    --settings flow/rdc_top_1k.tcl $(addprefix --lef ,$(rdc_top_1k_MACRO_VIEWS)) --derived-from $(TOP)/final.def
floorplan-check-routed-rdc_top_1k: $(D1K_TOP)/final.odb $(TOP)/final.odb
	$(call floorplan_check_1k,$(D1K_TOP)/final.def) | tee $(D1K_TOP)/reports/floorplan_check_routed.txt

signoff-checks-1k: signoff-rdc_top_1k
	$(MAKE) --no-print-directory trunk-report-rdc_top_1k TRUNK_LAYOUT=$(D1K_TOP)/final.odb TRUNK_SPEF=$(D1K_SPEF)
	$(MAKE) --no-print-directory scan-shift-rdc_top_1k four-state-rdc_top_1k floorplan-check-routed-rdc_top_1k \
	    spare-report-rdc_top_1k hold-pairs-rdc_top_1k sram-address-rdc_top_1k reset-crossing-rdc_top_1k
	$(MAKE) --no-print-directory idle-power-rdc_top_1k flat-timing-rdc_top_1k
	$(MAKE) --no-print-directory scan-enable-slack SCAN_ENABLE_LEVELS=rdc_top_1k

signoff: signoff-rdc_top_1k signoff-checks-1k

include flow/sram_address.mk
include flow/derivative_bench.mk

# ---------------------------------------------------------------- the derivative: checks on their cases
# Each check that reads a layout must fail on its case with the derivative's
# layout too.
DERIVED_FLOORPLAN_BAD := tests/cases/derived_floorplan_bad
.PHONY: test-layout-checks-bad-1k
test-layout-checks-bad-1k: signoff-rdc_top_1k
	@$(call expect_failure,tests/cases/trunk_report_bad,$(D1K_TOP)/trunk_report_bad.out,$(call trunk_report,$(D1K_TOP)/4_1_cts.odb,$(D1K_TOP)/trunk_report_bad,--design rdc_top_1k --edit tests/cases/trunk_report_bad/edit.tcl))
	@$(call expect_failure,tests/cases/scan_shift_1k_bad,$(BUILD)/scan/scan_shift_1k_bad.out,$(call scan_shift,rdc_top_1k,$(BUILD)/scan/scan_shift_1k_bad,--cut $$(cat tests/cases/scan_shift_1k_bad/register)))
	@$(call expect_failure,tests/cases/four_state_1k_bad,$(BUILD)/reset/four_state_1k_bad.out,$(call four_state,rdc_top_1k,$(BUILD)/reset/four_state_1k_bad,--no-reset $$(cat tests/cases/four_state_1k_bad/register)))
	@$(call expect_failure,$(POWER_BAD),$(POWER_DIR)/idle_power_1k_bad.out,$(call idle_power,$(POWER_DIR)/idle_power_1k_bad,$(D1K_POWER) --activity workload $(POWER_BAD)/workload.vcd $(POWER_BAD)/workload.log,rdc_top_1k))
	@$(call expect_failure,$(FLAT_BAD),$(FLAT_DIR)/flat_timing_1k_slow.out,$(call flat_timing,$(FLAT_DIR)/flat_timing_1k_slow,slow,$(D1K_FLAT) --mode func --slow $$(cat $(FLAT_BAD)/slow),rdc_top_1k))
	@$(call expect_failure,$(FLAT_HOLD_BAD),$(FLAT_DIR)/flat_timing_1k_hold_margin.out,$(call flat_timing,$(FLAT_DIR)/flat_timing_1k_hold_margin,fast,$(D1K_FLAT) --mode func --hold-margin $$(cat $(FLAT_HOLD_BAD)/margin),rdc_top_1k))
	@$(call expect_failure,tests/cases/scan_enable_slack_1k_bad,$(BUILD)/scan_enable_slack_1k_bad.out,$(call scan_enable_slack,rdc_top_1k,slow,RDC_ENABLE_PINS=tests/cases/scan_enable_slack_1k_bad/pins.tcl))
	@$(call expect_failure,$(HOLD_PAIRS_BAD),$(BUILD)/hold_pairs_1k_bad.out,$(call hold_pairs,rdc_top_1k,RDC_SIGNOFF_PARASITICS=$(HOLD_PAIRS_BAD)/parasitics))
	@mkdir -p $(BUILD)/derived_floorplan_bad
	@sed -f $(DERIVED_FLOORPLAN_BAD)/edit.sed $(D1K_TOP)/final.def > $(BUILD)/derived_floorplan_bad/final.def
	@! cmp -s $(D1K_TOP)/final.def $(BUILD)/derived_floorplan_bad/final.def || { echo "FAIL: $(DERIVED_FLOORPLAN_BAD)/edit.sed changed nothing"; exit 1; }
	@$(call expect_failure,$(DERIVED_FLOORPLAN_BAD),$(BUILD)/derived_floorplan_bad.out,$(call floorplan_check_1k,$(BUILD)/derived_floorplan_bad/final.def))
	@$(MAKE) --no-print-directory test-sram-address-bad
test-layout-checks-bad: test-layout-checks-bad-1k

# ---------------------------------------------------------------- the derivative: CI
# The derivative's lock, design and bench checks on its patched copy, the
# early sign-off of its synthesized top, and the address check with the
# bench's ownership assertion, each on its case.
.PHONY: ci-function-rdc_top_1k ci-early-rdc_top_1k ci-checks-1k
ci-function-rdc_top_1k: d1k-sources
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/rdc_top_1k.toml --only lock,design,bench --out $(CI_DIR)/bench_rdc_top_1k -j $(CI_SIGNOFF_JOBS) \
	    2>&1 | tee $(CI_DIR)/bench_rdc_top_1k.log
	@grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/bench_rdc_top_1k.log

ci-early-rdc_top_1k: $(D1K_TOP)/synth.v
	@mkdir -p $(CI_DIR)
	$(call ci_early,rdc_top_1k,$(D1K_TOP)/synth.v)

ci-checks-1k: d1k-sources
	$(MAKE) --no-print-directory sram-address-rdc_top_1k test-sram-address-bad test-segment-owner-bad

CI_STREAMS += derivative
CI_STREAM_derivative := function-rdc_top_1k early-rdc_top_1k checks-1k
