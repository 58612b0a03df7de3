# Kinoite-RDC: synthesis through global placement, for both levels.
#
#   make synth-rdc_channel   make place-rdc_channel
#   make synth-rdc_top       make place-rdc_top
#   make flow-ci             synthesis through global placement of rdc_channel, with its checks
#   make test-checks         the floorplan check must fail on tests/cases/
#
# Each step is redone when the content of its inputs changes (sha256 stamps,
# scripts/stamp.sh), not their dates. STUB=1 takes the port stubs under
# build/stub in place of the sources for flow bring-up.

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# the one thread count of every tool
THREADS ?= 6
BUILD   := build
include tools/tools.mk

# ---------------------------------------------------------------- kit
# Technology, cells and their Liberty from the kit's OpenROAD platform, as
# signoff reads them for ihp-sg13g2; the SRAM from the kit itself.
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM     := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SRAM_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
# a top level's SRAM and its views: release 1.3's unless the level names its own
level_sram = $(or $($(1)_SRAM),$(SRAM))
sram_lef   = $(KIT)/sg13g2_sram/lef/$(call level_sram,$(1)).lef
sram_gds   = $(KIT)/sg13g2_sram/gds/$(call level_sram,$(1)).gds
sram_lib   = $(KIT)/sg13g2_sram/lib/$(call level_sram,$(1))_$(2).lib
# wire values of the kit's OpenROAD platform, for synthesis and layout alike
WIRE_RC  := $(PLATFORM)/setRC.tcl

# ---------------------------------------------------------------- sources
# Every level builds from a copy of rtl/ and tb/ under build/src with
# release 1.3.1's patches (eco/), the bench correction (fast/) and the
# fixes of release 1.6 (fix/) applied in that order; rtl/ and tb/ stay as
# locked.
SRC         := $(BUILD)/src
SRC_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard fast/*.patch)) $(sort $(wildcard fix/*.patch))

# ---------------------------------------------------------------- levels
RTL_DIRS := $(if $(STUB),build/stub) $(SRC)/rtl
rtl_files = $(shell python3 scripts/rtl_files.py $(addprefix --dir ,$(RTL_DIRS)) $(2) $(1))

rdc_channel_SOURCES   := $(SRC)/applied
rdc_channel_RTL        = $(call rtl_files,rdc_channel)
rdc_channel_LIBS      := $(CELL_LIB)
rdc_channel_LEFS      := $(TECH_LEF) $(CELL_LEF)
rdc_channel_BLACKBOXES :=
rdc_channel_RESETS    := sclk_rst_n rclk_rst_n
rdc_channel_MACRO_VIEWS :=

rdc_top_SOURCES       := $(SRC)/applied
rdc_top_RTL            = $(call rtl_files,rdc_top,--stop rdc_channel)
# macros' Liberty last: the first library sets the units
rdc_top_LIBS          := $(CELL_LIB) $(SRAM_LIB)
rdc_top_LEFS          := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
rdc_top_BLACKBOXES    := rdc_channel
rdc_top_RESETS        := sclk_rst_n dclk_rst_n rclk_rst_n
# the partition as the top sees it: its abstract and timing view from the
# placed database, until the routed ones
rdc_top_MACRO_VIEWS   := $(BUILD)/rdc_channel/rdc_channel.lef $(BUILD)/rdc_channel/rdc_channel_slow_1p08V_125C.lib
# the pins' places, generated from release 1.0's floorplan (scripts/pin_places.py)
rdc_top_PIN_PLACES    := flow/rdc_top.pins.tcl

LEVELS := rdc_channel rdc_top
MODES  := func shift capture
# a level's constraints in every mode, with the files that they source
sdc_files = $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc) $($(1)_SDC_MORE) constraints/drivers.sdc \
    constraints/sclk.sdc /opt/signoff/sdc.tcl
# the module that a level builds, its own name unless a grade's level names it
level_module = $(or $($(1)_MODULE),$(1))
# the build folders of a level's hardened blocks, which are these blocks' own
# levels unless a grade's level names its own
block_levels = $(or $($(1)_BLOCK_LEVELS),$($(1)_BLACKBOXES))

# The 128 MHz grade (flow/grade.mk) builds the same modules as levels of its own.
include flow/grade.mk
# The derivative rdc_top_1k (flow/derivative.mk) is a top of its own around the same partition.
include flow/derivative.mk

# ---------------------------------------------------------------- layout stages
# Each stage is one script in flow/ and saves build/LEVEL/STAGE.odb and .def:
#   2_1_floorplan floorplan.tcl    2_2_scan  scan_swap.tcl    2_3_pdn    pdn.tcl
#   3_1_gpl       global_place.tcl 3_1_spares spares.tcl      3_2_stitch scan_stitch.tcl
#   3_3_place     place.tcl
FLOW_COMMON := flow/common.tcl flow/kit.tcl flow/scan_lib.tcl $(PNR_HOOK) $(WIRE_RC)

pnr_env = RDC_DESIGN=$(1) RDC_BUILD=$(BUILD)/$(1) RDC_THREADS=$(THREADS) RDC_PNR_HOOK=$(PNR_HOOK)
# $(call run_pnr,LEVEL,LOG NAME,SCRIPT)
run_pnr = $(pnr_env) $(PNR) $(PNR_OPTS) flow/$(3).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log

.PHONY: FORCE
FORCE:

# the sources' copy
$(BUILD)/src.sha256: FORCE
	@mkdir -p $(BUILD)
	@scripts/stamp.sh $@ $(wildcard rtl/*.sv) $(wildcard tb/*) $(SRC_PATCHES)
$(SRC)/applied: $(BUILD)/src.sha256
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r rtl tb $(SRC)/
	for patch in $(SRC_PATCHES); do patch -p1 --batch --no-backup-if-mismatch -d $(SRC) < $$patch; done
	cp $< $@

.PHONY: sources
sources: $(SRC)/applied

define level_rules
# ---- $(1): synthesis
$(BUILD)/$(1)/synth.sha256: $($(1)_SOURCES) FORCE
	@scripts/stamp.sh $$@ $$($(1)_RTL) $$($(1)_LIBS) $$($(1)_LEFS) $(WIRE_RC) $(SYNTH_SCRIPT) \
	    $(call sdc_files,$(1)) -- $(SYNTH_VERSION) $(SYNTH_OPTS) $(SYNTH_DONT_USE) $$($(1)_BLACKBOXES) $$($(1)_RESETS)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha256
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(SYNTH) $(SYNTH_SCRIPT) -top $(call level_module,$(1)) -out $$@ -reports $(BUILD)/$(1)/reports \
	    -sdc constraints/$(1).func.sdc -files "$$($(1)_RTL)" -libs "$$($(1)_LIBS)" \
	    -lefs "$$($(1)_LEFS)" -rc $(WIRE_RC) -blackboxes "$$($(1)_BLACKBOXES)" \
	    -resets "$$($(1)_RESETS)" -dont_use "$(SYNTH_DONT_USE)" $(SYNTH_OPTS) \
	    2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log

.PHONY: synth-$(1) place-$(1) checks-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v

# ---- $(1): layout, one stage after the other (rules below)
$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/3_3_place.odb
	cp $(BUILD)/$(1)/3_3_place.odb $$@
	cp $(BUILD)/$(1)/3_3_place.def $(BUILD)/$(1)/placed.def

# ---- $(1): each mode's constraints on the placed layout, and the floorplan check
$(BUILD)/$(1)/modes.sha256: $(BUILD)/$(1)/placed.odb FORCE
	@scripts/stamp.sh $$@ $$< flow/check_modes.tcl flow/$(1).tcl $($(1)_FLOW_MORE) $(FLOW_COMMON) $(call sdc_files,$(1)) -- $(PNR_VERSION)
$(BUILD)/$(1)/reports/modes.ok: $(BUILD)/$(1)/modes.sha256
	for mode in $(MODES); do \
	    RDC_MODE=$$$$mode $(call run_pnr,$(1),check_modes.$$$$mode,check_modes); \
	done
	touch $$@

$(BUILD)/$(1)/reports/floorplan_check.txt: $(BUILD)/$(1)/placed.odb scripts/check_floorplan.py flow/$(1).tcl $($(1)_FLOW_MORE)
	python3 scripts/check_floorplan.py --design $(1) --def $(BUILD)/$(1)/placed.def \
	    --start-def $(BUILD)/$(1)/2_2_scan.def \
	    --settings flow/$(1).tcl $(addprefix --lef ,$($(1)_MACRO_VIEWS)) | tee $$@.tmp
	mv $$@.tmp $$@

checks-$(1): $(BUILD)/$(1)/reports/modes.ok $(BUILD)/$(1)/reports/floorplan_check.txt
place-$(1): $(BUILD)/$(1)/placed.odb checks-$(1)
endef

# $(call stage_rule,LEVEL,STAGE,SCRIPT,INPUTS): the stage's stamp and its run
define stage_rule
$(BUILD)/$(1)/$(2).sha256: $(4) FORCE
	@scripts/stamp.sh $$@ $(4) flow/$(3).tcl flow/$(1).tcl $($(1)_FLOW_MORE) $(FLOW_COMMON) $(call sdc_files,$(1)) \
	    $($(1)_LIBS) $($(1)_LEFS) -- $(PNR_VERSION) $(PNR_OPTS)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call run_pnr,$(1),$(2),$(3))
endef

define layout_rules
$(call stage_rule,$(1),2_1_floorplan,floorplan,$(BUILD)/$(1)/synth.v $($(1)_MACRO_VIEWS) $($(1)_PIN_PLACES))
$(call stage_rule,$(1),2_2_scan,scan_swap,$(BUILD)/$(1)/2_1_floorplan.odb)
$(call stage_rule,$(1),2_3_pdn,pdn,$(BUILD)/$(1)/2_2_scan.odb)
$(call stage_rule,$(1),3_1_gpl,global_place,$(BUILD)/$(1)/2_3_pdn.odb)
$(call stage_rule,$(1),3_1_spares,spares,$(BUILD)/$(1)/3_1_gpl.odb)
$(call stage_rule,$(1),3_2_stitch,scan_stitch,$(BUILD)/$(1)/3_1_spares.odb)
$(call stage_rule,$(1),3_3_place,place,$(BUILD)/$(1)/3_2_stitch.odb)
endef

$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS),$(eval $(call level_rules,$(level)))$(eval $(call layout_rules,$(level))))

# ---------------------------------------------------------------- CI
.PHONY: flow-ci test-checks test-flow-checks
flow-ci: place-rdc_channel test-checks test-flow-checks

# The flow's own checks must stop a run: tests/flow_checks.tcl feeds each a
# fault on the placed partition (an unmatched constraint, an unconstrained
# endpoint, an unconnected supply pin, an illegal macro, cells cut off the grid).
test-flow-checks: $(BUILD)/rdc_channel/placed.odb
	$(call pnr_env,rdc_channel) $(PNR) $(PNR_OPTS) tests/flow_checks.tcl 2>&1 | tee $(BUILD)/rdc_channel/logs/test_flow_checks.log
	@grep -q "^5 passed, 0 failed" $(BUILD)/rdc_channel/logs/test_flow_checks.log

# The floorplan check must be seen to fail on a bad input: each case under
# tests/cases/floorplan_*/ must fail, with every finding that its expect lists.
test-checks:
	@for case in tests/cases/floorplan_*/; do \
	    if python3 scripts/check_floorplan.py --design $$(cat $$case/design) --def $$case/placed.def \
	           --settings $$case/settings.tcl > $(BUILD)/check_$$(basename $$case).out 2>&1; then \
	        echo "FAIL: $$case passed the floorplan check"; cat $(BUILD)/check_$$(basename $$case).out; exit 1; \
	    fi; \
	    while read -r finding; do \
	        grep -qF -- "$$finding" $(BUILD)/check_$$(basename $$case).out || \
	            { echo "FAIL: $$case: the check missed '$$finding'"; cat $(BUILD)/check_$$(basename $$case).out; exit 1; }; \
	    done < $$case/expect; \
	    echo "ok: $$case fails as it should ($$(grep -c '^FAIL' $(BUILD)/check_$$(basename $$case).out) findings)"; \
	done

# ---------------------------------------------------------------- released floorplan
# The top keeps release 1.0's die, pins and macro places. RELEASED_FLOORPLAN
# is the top's 2_1_floorplan.def built from a release commit in a worktree of
# its own; the comparison is made once a release and recorded under runs/.
# The comparison must be seen to fail on its case in tests/cases/.
FLOORPLAN_MACROS := u_channel_* u_sram_*
.PHONY: compare-floorplan test-compare-floorplan-bad
compare-floorplan: $(BUILD)/rdc_top/final.odb
	@test -n "$(RELEASED_FLOORPLAN)" || { echo "compare-floorplan: give RELEASED_FLOORPLAN=PATH/2_1_floorplan.def"; exit 1; }
	python3 scripts/compare_floorplan.py --released $(RELEASED_FLOORPLAN) --def $(BUILD)/rdc_top/final.def \
	    $(foreach m,$(FLOORPLAN_MACROS),--macro '$(m)') | tee $(BUILD)/rdc_top/reports/compare_floorplan.txt
COMPARE_BAD := tests/cases/compare_floorplan_bad
test-compare-floorplan-bad:
	@$(call expect_failure,$(COMPARE_BAD),$(BUILD)/compare_floorplan_bad.out,python3 scripts/compare_floorplan.py \
	    --released $(COMPARE_BAD)/released.def --def $(COMPARE_BAD)/moved.def $(foreach m,$(FLOORPLAN_MACROS),--macro '$(m)'))

# ---------------------------------------------------------------- scan shift and four-state reset
# Two gate-level checks that signoff does not make: a flush of every scan
# chain through the final layout's netlist (the placed one until there is a
# routed one), and the synthesized netlist taken through its resets from an
# unknown state. Each must also be seen to fail on its case in tests/cases/.
OPENROAD    ?= openroad
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
rdc_channel_MODELS := $(CELL_MODELS)
rdc_top_MODELS     := $(CELL_MODELS) $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
                      $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
final_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/placed.def)

# $(call scan_shift,LEVEL,WORK FOLDER,MORE OPTIONS), with the level's blocks
scan_shift = scripts/scan_shift --level $(call level_module,$(1)) --def $(call final_def,$(1)) \
    --report $(BUILD)/$(1)/reports/scan_chains.txt \
    $(addprefix --lef ,$($(1)_LEFS) $(filter %.lef,$($(1)_MACRO_VIEWS))) \
    $(foreach block,$(call block_levels,$(1)),--block $(call level_module,$(block)) $(call final_def,$(block)) $(BUILD)/$(block)/reports/scan_chains.txt) \
    $(addprefix --model ,$($(1)_MODELS)) --work $(2) --openroad '$(OPENROAD)' --sim '$(GATE_SIM_SHIFT)' $(3)
# $(call four_state,LEVEL,WORK FOLDER,MORE OPTIONS), with the level's blocks
four_state = scripts/four_state_reset --level $(call level_module,$(1)) --netlist $(BUILD)/$(1)/synth.v \
    $(foreach block,$(call block_levels,$(1)),--block $(BUILD)/$(block)/synth.v) \
    $(addprefix --model ,$($(1)_MODELS)) --work $(2) --sim '$(GATE_SIM_RESET)' $(3)

define check_rules
.PHONY: scan-shift-$(1) four-state-$(1)
scan-shift-$(1): $(BUILD)/$(1)/placed.odb $(foreach block,$(call block_levels,$(1)),$(BUILD)/$(block)/placed.odb)
	$$(call scan_shift,$(1),$(BUILD)/scan/$(1))
four-state-$(1): $(BUILD)/$(1)/synth.v $(foreach block,$(call block_levels,$(1)),$(BUILD)/$(block)/synth.v)
	$$(call four_state,$(1),$(BUILD)/reset/$(1))
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS),$(eval $(call check_rules,$(level))))

# $(call expect_failure,CASE,OUTPUT,COMMAND): the command must fail with
# every finding that the case's expect lists
expect_failure = mkdir -p $(dir $(2)); \
    if $(3) > $(2) 2>&1; then echo "FAIL: $(1) passed the check"; cat $(2); exit 1; fi; \
    while read -r finding; do \
        grep -qF -- "$$finding" $(2) || { echo "FAIL: $(1): the check missed '$$finding'"; cat $(2); exit 1; }; \
    done < $(1)/expect; \
    echo "ok: $(1) fails as it should ($$(grep -c '^FAIL' $(2)) findings)"

.PHONY: test-scan-bad test-reset-bad
test-scan-bad: $(BUILD)/rdc_channel/placed.odb
	@$(call expect_failure,tests/cases/scan_shift_bad,$(BUILD)/scan/scan_shift_bad.out,$(call scan_shift,rdc_channel,$(BUILD)/scan/scan_shift_bad,--cut $$(cat tests/cases/scan_shift_bad/register)))
test-reset-bad: $(BUILD)/rdc_channel/synth.v
	@$(call expect_failure,tests/cases/four_state_bad,$(BUILD)/reset/four_state_bad.out,$(call four_state,rdc_channel,$(BUILD)/reset/four_state_bad,--no-reset $$(cat tests/cases/four_state_bad/register)))

# ---------------------------------------------------------------- continuous integration
# make ci runs the parts below one after the other, each on THREADS threads at
# most, and times them. A part that fails does not stop the later ones, but
# ci fails at the end. The times go to build/ci/times.txt. The function and
# early parts of the 128 MHz grade and of the derivative run as two streams
# side by side (ci-side-by-side), each with CI_SIDE_JOBS jobs of the sign-off
# command, and each of their parts is timed as well.
include tools/equiv.mk

CI_DIR := $(BUILD)/ci
# Without mutants (CI_FUNCTION_CHECKS=lock,design,bench) if they outgrow the time.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_PARTS := function-rdc_top function-rdc_channel loop flow equiv early-rdc_channel early-rdc_top model test-checks
# the sign-off command's jobs in a CI part, fewer where two streams share the machine
CI_SIGNOFF_JOBS ?= $(THREADS)
CI_SIDE_JOBS    := 3
CI_STREAMS      :=

# The partition's equivalence: every clock, the test inputs held as in func,
# and the scan outputs, which the RTL ties to 0 and the flow stitches.
rdc_channel_CLOCKS    := sclk rclk
rdc_channel_TEST_HOLD := scan_en=0 test_mode=0
rdc_channel_SCAN_OUT  := scan_out

# $(call ci_loop,PARTS,LABEL): each part in turn, timed into times.txt; fails
# at the end if any part failed
ci_loop = failed=0; \
    for part in $(1); do \
        echo "==== ci-$$part"; \
        start=$$(date +%s); \
        if $(MAKE) --no-print-directory ci-$$part; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
        printf '%-30s %-4s %6d s\n' "$(2)ci-$$part" $$result $$(($$(date +%s) - start)) | tee -a $(CI_DIR)/times.txt; \
    done

.PHONY: ci $(addprefix ci-,$(CI_PARTS))
ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/times.txt
	+@begin=$$(date +%s); \
	$(call ci_loop,$(CI_PARTS),); \
	echo "==== summary"; \
	cat $(CI_DIR)/times.txt; \
	printf '%-35s %6d s\n' total $$(($$(date +%s) - begin)); \
	echo "$$(($(words $(CI_PARTS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

CI_PARTS += side-by-side

.PHONY: ci-tools
ci-tools:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(EQUIV)) $(firstword $(SIGNOFF)) verilator; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION), $(PNR_VERSION)"

# FUNCTION
# Each --only run has a folder of its own, which the run empties first.
$(addprefix ci-function-,$(LEVELS)): ci-function-%: $(SRC)/applied
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/bench_$* -j $(THREADS) 2>&1 | tee $(CI_DIR)/bench_$*.log

# LAYOUT
ci-flow: flow-ci

ci-equiv: $(BUILD)/rdc_channel/placed.odb
	$(call EQUIV_CHECK,rdc_channel,$<,$(CI_DIR)/equiv_rdc_channel,$(rdc_channel_CLOCKS),$(rdc_channel_TEST_HOLD),$(rdc_channel_SCAN_OUT),$(rdc_channel_LIBS),$(rdc_channel_RTL))

# CONSTRAINTS
# The best verdict of an early run is SIGNOFF PARTIAL, and nothing less passes.
# The top is synthesized but not placed here.
ci_early = $(SIGNOFF) run signoff/$(1).toml --early $(2) --out $(CI_DIR)/early_$(1) -j $(CI_SIGNOFF_JOBS) 2>&1 | tee $(CI_DIR)/early_$(1).log; \
    grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/early_$(1).log

ci-early-rdc_channel: $(BUILD)/rdc_channel/placed.odb
	@mkdir -p $(CI_DIR)
	$(call ci_early,rdc_channel,$(BUILD)/rdc_channel/placed.def)

ci-early-rdc_top: $(BUILD)/rdc_top/synth.v
	@mkdir -p $(CI_DIR)
	$(call ci_early,rdc_top,$(BUILD)/rdc_top/synth.v)

# TIMING LOOP
# The channel loop testbench: the phase register must answer a step at
# k = 3 on the twelfth edge, counting the input register's capture edge.
LOOP_BENCH_FILES = $(CELL_MODELS) $(rdc_channel_RTL) $(SRC)/tb/rdc_channel_loop_tb.sv
ci-loop: $(SRC)/applied
	@mkdir -p $(CI_DIR)/loop
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module rdc_channel_loop_tb \
	    --Mdir $(CI_DIR)/loop -o rdc_channel_loop_tb $(LOOP_BENCH_FILES) > $(CI_DIR)/loop/build.log 2>&1
	$(CI_DIR)/loop/rdc_channel_loop_tb 2>&1 | tee $(CI_DIR)/loop.log
	@grep -q '^BENCH PASS' $(CI_DIR)/loop.log && ! grep -q 'BENCH FAIL' $(CI_DIR)/loop.log

# MODEL AND CHECKS
ci-model: $(SRC)/applied
	@mkdir -p $(CI_DIR)
	python3 scripts/model_compare.py --jobs 4 --rtl $(SRC)/rtl 2>&1 | tee $(CI_DIR)/model_compare.log
	python3 scripts/model_compare.py --read-hold 2>&1 | tee $(CI_DIR)/read_hold.log

# The model's CTRL.read_hold cases must fail on a case that expects a wrong
# read and overflow count.
READ_HOLD_BAD := tests/cases/read_hold_bad
.PHONY: test-read-hold-bad
test-read-hold-bad:
	@$(call expect_failure,$(READ_HOLD_BAD),$(BUILD)/read_hold_bad.out,python3 scripts/model_compare.py --read-hold --cases $(READ_HOLD_BAD))

ci-test-checks: test-checks test-abstract-bad test-compare-floorplan-bad test-spare-report-bad test-read-hold-bad \
    test-reset-crossing-bad reset-crossing-rdc_top

# ---------------------------------------------------------------- hold on sign-off's parasitics
# After the route, sign-off's own extraction of the routed layout (its
# parasitics check, on 5_2_route.def) and a hold stage on it, hold.tcl: every
# mode at both corners, cells only at the ends under cfg(hold_stage_margin),
# and sign-off's extraction again after each round of repair.
SIGNOFF_VERSION := $(shell $(SIGNOFF) --version 2>/dev/null)

# $(call hold_rules,LEVEL,MORE INPUTS)
define hold_rules
$(BUILD)/$(1)/route_parasitics.sha256: $(BUILD)/$(1)/5_2_route.odb FORCE
	@scripts/stamp.sh $$@ $(BUILD)/$(1)/5_2_route.def signoff/$(1).toml $(RCX_RULES) -- $(SIGNOFF_VERSION)
$(BUILD)/$(1)/route_parasitics.ok: $(BUILD)/$(1)/route_parasitics.sha256
	$(SIGNOFF) run signoff/$(1).toml --only parasitics -D layout=5_2_route --out $(BUILD)/$(1)/route_parasitics \
	    -j $(THREADS) 2>&1 | tee $(BUILD)/$(1)/logs/route_parasitics.log
	grep -q '^PASS  parasitics' $(BUILD)/$(1)/logs/route_parasitics.log
	touch $$@
$(BUILD)/$(1)/5_3_hold.sha256: $(BUILD)/$(1)/route_parasitics.ok FORCE
	@scripts/stamp.sh $$@ $(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/route_parasitics/parasitics/*.spef \
	    flow/hold.tcl flow/$(1).tcl $(FLOW_COMMON) $(call sdc_files,$(1)) $($(1)_LIBS) $($(1)_LEFS) $(2) \
	    signoff/$(1).toml -- $(PNR_VERSION) $(PNR_OPTS) $(SIGNOFF_VERSION)
$(BUILD)/$(1)/5_3_hold.odb: $(BUILD)/$(1)/5_3_hold.sha256
	RDC_SIGNOFF_PARASITICS=$(BUILD)/$(1)/route_parasitics/parasitics RDC_SIGNOFF='$(SIGNOFF)' \
	    $$(call run_pnr,$(1),5_3_hold,hold)
	@# a stage that keeps the route writes the same database, which need not be newer than its stamp
	@touch $$@
endef

# ---------------------------------------------------------------- rdc_channel: placed to routed
# The partition from placed.odb to its routed layout, GDS and views, one
# script a stage in flow/, each redone when the content of its inputs changes:
#   3_4_scan_order scan_order.tcl  chains stitched again by the legal places
#   4_1_cts        cts.tcl         clock trees, budgets against them, repair
#   5_1_grt        global_route.tcl
#   5_2_route      detail_route.tcl
#   5_3_hold       hold.tcl        hold on sign-off's parasitics of the route
#   6_final        final.tcl       fill, final checks, DEF and netlist
# final.def, .odb and .v are copies of 6_final. The views for the top are
# written one corner a session; they replace the placed abstract.
CHANNEL     := $(BUILD)/rdc_channel
CELL_GDS    := $(PLATFORM)/gds/sg13g2_stdcell.gds
RCX_RULES   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CORNER_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(call partition_rules,LEVEL): the routed stages, GDS, pictures and views
# of a partition's level
define partition_rules
$(call stage_rule,$(1),3_4_scan_order,scan_order,$(BUILD)/$(1)/placed.odb flow/scan_lib.tcl)
$(call stage_rule,$(1),4_1_cts,cts,$(BUILD)/$(1)/3_4_scan_order.odb $(CORNER_LIBS) flow/trunk_lib.tcl)
$(call stage_rule,$(1),5_1_grt,global_route,$(BUILD)/$(1)/4_1_cts.odb $(CORNER_LIBS))
$(call stage_rule,$(1),5_2_route,detail_route,$(BUILD)/$(1)/5_1_grt.odb $(CORNER_LIBS) $(RCX_RULES))
$(call hold_rules,$(1),$(CORNER_LIBS))
$(call stage_rule,$(1),6_final,final,$(BUILD)/$(1)/5_3_hold.odb $(CORNER_LIBS) $(RCX_RULES))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/6_final.odb
	cp $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/final.def
	cp $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/final.v
	cp $$< $$@
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb

# GDS: the DEF through the kit's layer map (pins on datatype 2, labels on 25,
# as the kit's decks read them), with the cells' own layouts.
$(BUILD)/$(1)/gds.sha256: $(BUILD)/$(1)/final.odb FORCE
	@scripts/stamp.sh $$@ $(BUILD)/$(1)/final.def flow/stream_gds.py $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) \
	    $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map -- $$(shell klayout -v)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sha256
	python3 flow/stream_gds.py --def $(BUILD)/$(1)/final.def --top $(call level_module,$(1)) \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --gds $(CELL_GDS) --out $$@.tmp 2>&1 | tee $(BUILD)/$(1)/logs/gds.log
	mv $$@.tmp $$@

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF)" PICTURE_DEF=$(BUILD)/$(1)/final.def \
	    PICTURE_PNG=$$@ $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl \
	    2>&1 | tee $(BUILD)/$(1)/logs/picture.log

# the placement with the spare cells marked
$(BUILD)/$(1)/final_spares.png: $(BUILD)/$(1)/final.odb scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $(BUILD)/$(1)/final.def --lef $(TECH_LEF) --lef $(CELL_LEF) --out $$@

$(call view_rule,$(1),typ,typ_1p20V_25C)
$(call view_rule,$(1),fast,fast_1p32V_m40C)
# The slow session also writes the abstract.
$(BUILD)/$(1)/views_slow.sha256: $(BUILD)/$(1)/6_final.odb FORCE
	@scripts/stamp.sh $$@ $$< flow/views.tcl flow/$(1).tcl $($(1)_FLOW_MORE) $(FLOW_COMMON) $(call sdc_files,$(1)) \
	    $(CELL_LIB) $(RCX_RULES) -- $(PNR_VERSION) $(PNR_OPTS)
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow_1p08V_125C.lib &: $(BUILD)/$(1)/views_slow.sha256
	RDC_CORNER=slow $$(call run_pnr,$(1),views_slow,views)

.PHONY: route-$(1) views-$(1)
views-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow_1p08V_125C.lib \
    $(BUILD)/$(1)/$(1)_typ_1p20V_25C.lib $(BUILD)/$(1)/$(1)_fast_1p32V_m40C.lib
route-$(1): place-$(1) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png \
    $(BUILD)/$(1)/final_spares.png views-$(1)
endef

# $(call view_rule,LEVEL,CORNER,LIBERTY CORNER): one corner's timing view
define view_rule
$(BUILD)/$(1)/views_$(2).sha256: $(BUILD)/$(1)/6_final.odb FORCE
	@scripts/stamp.sh $$@ $$< flow/views.tcl flow/$(1).tcl $($(1)_FLOW_MORE) $(FLOW_COMMON) $(call sdc_files,$(1)) \
	    $(PLATFORM)/lib/sg13g2_stdcell_$(3).lib $(RCX_RULES) -- $(PNR_VERSION) $(PNR_OPTS)
$(BUILD)/$(1)/$(1)_$(3).lib: $(BUILD)/$(1)/views_$(2).sha256
	RDC_CORNER=$(2) $$(call run_pnr,$(1),views_$(2),views)
endef

$(foreach level,rdc_channel $(GRADE_PARTITIONS),$(eval $(call partition_rules,$(level))))

# ---------------------------------------------------------------- rdc_top: clock trunk and trees
# The top from placed.odb through its clocks to a global route, one script a
# stage in flow/, each redone when the content of its inputs changes:
#   3_4_trunk  trunk.tcl         sclk trunk from the pin to the regional gates,
#                                the gates' arrivals balanced
#   4_1_cts    trees.tcl         trees below the gates, on the ungated branch,
#                                dclk and rclk; regions balanced; repair
#   5_1_grt    global_route.tcl
# The partition's views at three corners are hashed into the stamps, but
# are only order-only prerequisites: their own rules remake them, and a
# clean build makes them before the top's first clock stage. A top's level
# names the partition's level whose views it reads in LEVEL_BLOCK_LEVELS.
TOP            := $(BUILD)/rdc_top
TOP_PARTITION  := $(BUILD)/rdc_channel
top_views       = $(BUILD)/$(1)/$(1).lef $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(BUILD)/$(1)/$(1)_$(corner).lib)
TOP_VIEWS      := $(call top_views,rdc_channel)
top_fast_libs   = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_lib,$(1),fast_1p32V_m55C)
TOP_FAST_LIBS  := $(call top_fast_libs,rdc_top)

# $(call top_clock_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define top_clock_stage
$(BUILD)/$(1)/$(2).sha256: $(4) FORCE | $(call top_views,$(call block_levels,$(1)))
	@scripts/stamp.sh $$@ $(4) flow/$(3).tcl flow/trunk_lib.tcl flow/$(1).tcl $($(1)_FLOW_MORE) $(FLOW_COMMON) \
	    $(call sdc_files,$(1)) $($(1)_LIBS) $($(1)_LEFS) $(call top_views,$(call block_levels,$(1))) $(call top_fast_libs,$(1)) -- $(PNR_VERSION) $(PNR_OPTS)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call run_pnr,$(1),$(2),$(3))
endef

# The trunk report on a layout (TRUNK_LAYOUT, with TRUNK_SPEF once it is
# extracted; the tree stage's layout by default): through flat timing where
# the routed partition exists, else through its slow view.
TRUNK_LAYOUT ?=
TRUNK_SPEF   ?=
# $(call trunk_block,PARTITION LEVEL)
trunk_block   = $(if $(wildcard $(BUILD)/$(1)/final.v),$(if $(wildcard $(BUILD)/$(1)/6_final.slow.spef),\
                  --block $(BUILD)/$(1)/final.v $(BUILD)/$(1)/6_final.slow.spef))
TRUNK_BLOCK   = $(call trunk_block,rdc_channel)
# the settings that a top's trunk report reads, release 1.3's top's unless its module has its own
trunk_design  = $(if $(filter rdc_top,$(call level_module,$(1))),,--design $(call level_module,$(1)))
# $(call trunk_report,LAYOUT,WORK FOLDER,MORE OPTIONS[,PARTITION LEVEL])
trunk_report = scripts/trunk_report --odb $(1) --pnr '$(PNR) $(PNR_OPTS)' --threads $(THREADS) \
    --view $(BUILD)/$(or $(4),rdc_channel)/$(or $(4),rdc_channel)_slow_1p08V_125C.lib $(if $(TRUNK_SPEF),--spef $(TRUNK_SPEF)) --work $(2) $(3)

# ---------------------------------------------------------------- rdc_top: routed to GDS
# The top from its global route to the routed layout, its GDS and picture,
# with scripts in flow/, stamped like the clock stages:
#   5_2_route  edge_route.tcl    antenna cells at the partitions' edges (edge_antennas.tcl),
#                                detailed route
#              eco.tcl           the last repairs on the extracted layout (setup,
#                                electrical limits), changed nets routed again
#   5_3_hold   hold.tcl          hold on sign-off's parasitics of the route
#   6_final    final.tcl         fill, final checks, DEF and netlist
# final.def, .odb and .v are copies of 6_final. The GDS takes the layouts of
# the cells, the routed partition and the SRAM (merge_gds.py keeps each
# macro's tree whole, and the SRAM's holds empty cells); the partition's is
# hashed into the stamp, but not a prerequisite, like its views.
SRAM_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds

# The DEF reader takes LEFs by absolute path (a relative one counts from the
# DEF's folder).
# $(call top_gds_lefs,PARTITION LEVEL[,TOP LEVEL]), and the same for the cells' GDS
top_gds_lefs  = $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(2)) $(abspath $(BUILD)/$(1)/$(1).lef)
top_gds_cells = $(CELL_GDS) $(abspath $(BUILD)/$(1)/final.gds) $(call sram_gds,$(2))
TOP_GDS_LEFS  := $(call top_gds_lefs,rdc_channel)
TOP_GDS_CELLS := $(call top_gds_cells,rdc_channel)

# $(call top_rules,LEVEL,PARTITION LEVEL): a top's level from placed.odb to GDS
define top_rules
$(call top_clock_stage,$(1),3_4_trunk,trunk,$(BUILD)/$(1)/placed.odb)
$(call top_clock_stage,$(1),4_1_cts,trees,$(BUILD)/$(1)/3_4_trunk.odb)
$(call top_clock_stage,$(1),5_1_grt,global_route,$(BUILD)/$(1)/4_1_cts.odb)

# setup and hold by clock on the global routes (the tree stage writes its own)
$(BUILD)/$(1)/reports/5_1_grt.clocks.txt: $(BUILD)/$(1)/5_1_grt.odb flow/clock_slacks.tcl flow/trunk_lib.tcl
	RDC_STAGE=5_1_grt $$(call run_pnr,$(1),5_1_grt_clocks,clock_slacks)

.PHONY: trunk-$(1) global-route-$(1) trunk-report-$(1)
trunk-$(1): $(BUILD)/$(1)/4_1_cts.odb
global-route-$(1): $(BUILD)/$(1)/5_1_grt.odb $(BUILD)/$(1)/reports/5_1_grt.clocks.txt
trunk-report-$(1): $$(or $$(TRUNK_LAYOUT),$(BUILD)/$(1)/4_1_cts.odb)
	@mkdir -p $(BUILD)/$(1)/reports
	$$(call trunk_report,$$(or $$(TRUNK_LAYOUT),$(BUILD)/$(1)/4_1_cts.odb),$(BUILD)/$(1)/trunk_report,$(call trunk_design,$(1)) $$(call trunk_block,$(2)),$(2)) \
	    | tee $(BUILD)/$(1)/reports/trunk_report.txt

# The route, and the ECO stage on it where the extracted layout misses.
$(BUILD)/$(1)/5_2_route.sha256: $(BUILD)/$(1)/5_1_grt.odb FORCE
	@scripts/stamp.sh $$@ $(BUILD)/$(1)/5_1_grt.odb flow/edge_route.tcl flow/eco.tcl flow/edge_antennas.tcl \
	    flow/trunk_lib.tcl flow/$(1).tcl $($(1)_FLOW_MORE) \
	    $(FLOW_COMMON) $(call sdc_files,$(1)) $($(1)_LIBS) $($(1)_LEFS) $(call top_views,$(2)) $(call top_fast_libs,$(1)) $(RCX_RULES) \
	    -- $(PNR_VERSION) $(PNR_OPTS)
$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_2_route.sha256
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call run_pnr,$(1),5_2_route,edge_route)
	$$(call run_pnr,$(1),5_2_eco,eco)
$(call hold_rules,$(1),$(call top_views,$(2)) $(call top_fast_libs,$(1)) flow/trunk_lib.tcl flow/edge_antennas.tcl)
$(call top_clock_stage,$(1),6_final,final,$(BUILD)/$(1)/5_3_hold.odb $(RCX_RULES))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/6_final.odb
	cp $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/final.def
	cp $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/final.v
	cp $$< $$@
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/gds.sha256: $(BUILD)/$(1)/final.odb FORCE
	@scripts/stamp.sh $$@ $(BUILD)/$(1)/final.def flow/merge_gds.py $(call top_gds_lefs,$(2),$(1)) $(call top_gds_cells,$(2),$(1)) \
	    $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map -- $$(shell klayout -v)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sha256
	python3 flow/merge_gds.py --def $(BUILD)/$(1)/final.def --top $(call level_module,$(1)) \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(call top_gds_lefs,$(2),$(1))) $(addprefix --gds ,$(call top_gds_cells,$(2),$(1))) --out $$@.tmp 2>&1 | tee $(BUILD)/$(1)/logs/gds.log
	mv $$@.tmp $$@

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(call top_gds_lefs,$(2),$(1))" PICTURE_DEF=$(BUILD)/$(1)/final.def \
	    PICTURE_PNG=$$@ $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl \
	    2>&1 | tee $(BUILD)/$(1)/logs/picture.log

$(BUILD)/$(1)/final_spares.png: $(BUILD)/$(1)/final.odb scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $(BUILD)/$(1)/final.def $(addprefix --lef ,$(call top_gds_lefs,$(2),$(1))) --out $$@

.PHONY: route-$(1)
route-$(1): global-route-$(1) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png $(BUILD)/$(1)/final_spares.png
endef

$(eval $(call top_rules,rdc_top,rdc_channel))
$(foreach level,$(GRADE_TOPS) $(DERIVATIVE_TOPS),$(eval $(call top_rules,$(level),$(call block_levels,$(level)))))

# The report must fail on its case: a trunk branch made late and a register
# cut from its clock, in a copy of the layout in memory.
.PHONY: test-trunk-report-bad
test-trunk-report-bad: $(TOP)/4_1_cts.odb
	@$(call expect_failure,tests/cases/trunk_report_bad,$(TOP)/trunk_report_bad.out,$(call trunk_report,$(TOP)/4_1_cts.odb,$(TOP)/trunk_report_bad,--edit tests/cases/trunk_report_bad/edit.tcl))

# The trunk report on the routed top takes TRUNK_LAYOUT=$(TOP)/final.odb and
# sign-off's slow parasitics as TRUNK_SPEF. Sign-off's own layout/final.odb
# has a database schema that the layout tool does not read.

# ---------------------------------------------------------------- growth by class
# Cells and area that each stage adds to the synthesized netlist, by class,
# over the free core of the floorplan.
GROWTH_STAGES := placed:3_3_place cts:4_1_cts grt:5_1_grt routed:6_final
growth_core = $$(awk '/^free_core_um2/ {print $$2}' $(BUILD)/$(1)/reports/floorplan.txt)
.PHONY: $(addprefix growth-report-,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS))
$(addprefix growth-report-,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS)): growth-report-%: $(BUILD)/%/final.odb
	python3 scripts/growth_report.py --start $(BUILD)/$*/2_1_floorplan.def --placement $(BUILD)/$*/3_1_gpl.def \
	    $(foreach stage,$(GROWTH_STAGES),--stage $(word 1,$(subst :, ,$(stage))) $(BUILD)/$*/$(word 2,$(subst :, ,$(stage))).def) \
	    $(addprefix --lef ,$(call sram_lef,$*) $(filter %.lef,$($*_MACRO_VIEWS))) --core $(call growth_core,$*) \
	    | tee $(BUILD)/$*/reports/growth.txt

# ---------------------------------------------------------------- sizing of the repair classes
# flow/sizing.tcl on the top's placement and global route: each timing and
# electrical repair buffer taken out alone (SIZING_SHARDS runs side by side,
# each on two threads), and the hold cells of the routed top by end class and
# by the stage that added them; scripts/sizing_summary.py sums them up in
# reports/sizing.txt. It reads the layout that the build holds and rebuilds
# nothing.
SIZING_SHARDS ?= 4
sizing_run = RDC_DESIGN=rdc_top RDC_BUILD=$(TOP) RDC_THREADS=2 RDC_PNR_HOOK=$(PNR_HOOK) RDC_SIZING_STAGE=$(1) \
    RDC_SIZING_SHARD=$(2) $(PNR) -exit -no_splash -threads 2 flow/sizing.tcl > $(TOP)/logs/sizing_$(1).$(subst /,_,$(2)).log 2>&1
.PHONY: sizing-rdc_top
sizing-rdc_top:
	@mkdir -p $(TOP)/logs $(TOP)/reports
	rm -f $(TOP)/reports/sizing_*
	pids=""; for stage in 3_3_place 5_1_grt; do for k in $$(seq 0 $$(($(SIZING_SHARDS) - 1))); do \
	    ($(call sizing_run,$$stage,$$k/$(SIZING_SHARDS))) & pids="$$pids $$!"; done; done; \
	($(call sizing_run,6_final,0/1)) & pids="$$pids $$!"; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; [ $$failed -eq 0 ]
	{ for stage in 3_3_place 5_1_grt; do python3 scripts/sizing_summary.py --stage $$stage $(TOP)/reports/sizing_$$stage.[0-9]*.tsv \
	      --placement $(TOP)/3_1_gpl.def --start $(TOP)/2_1_floorplan.def; echo; done; \
	  python3 scripts/sizing_summary.py --stage 6_final $(TOP)/reports/sizing_6_final.0.tsv --hold $(TOP)/reports/sizing_6_final.hold.tsv; } \
	    | tee $(TOP)/reports/sizing.txt

# ---------------------------------------------------------------- idle power and flat timing
# Two checks that signoff does not make, on each level's final netlist where
# it is current and on its placed one until then (the output says which):
#   idle-power   standard-cell power of the workload and idle runs at the
#                typical corner; idle must stay within 15% of full load
#   flat-timing  the top with its four partitions in func, shift and capture,
#                at the slow and fast corners; no setup slack may be negative,
#                and hold must keep 0.05 ns
# Neither rebuilds a layout: they read what place-LEVEL and the routing left.
# Each must also be seen to fail on its case in tests/cases/.
STA          ?= sta
POWER_DIR    := $(BUILD)/power
FLAT_DIR     := $(BUILD)/flat
FLAT_CORNERS ?= slow fast
PARTITIONS   := u_channel_0 u_channel_1 u_channel_2 u_channel_3
TOP_SRAMS    := 8    # two a head, left out of the power
# a top level's standard cells and SRAM at the typical corner
typ_libs      = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_lib,$(1),typ_1p20V_25C)
TYP_LIBS     := $(call typ_libs,rdc_top)
# The kit's fast SRAM view is characterized at -55 C, the cells' at -40 C.
flat_libs     = --lib slow=$(CELL_LIB) --lib slow=$(call sram_lib,$(1),slow_1p08V_125C) \
                --lib fast=$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                --lib fast=$(call sram_lib,$(1),fast_1p32V_m55C)
FLAT_LIBS    := $(call flat_libs,rdc_top)

# $(call idle_power,WORK FOLDER,MORE OPTIONS[,TOP LEVEL]), release 1.3's top's SRAMs and models by default
idle_power = scripts/idle_power --work $(1) $(addprefix --instance ,$(PARTITIONS)) --macros $(or $($(3)_SRAM_COUNT),$(TOP_SRAMS)) \
    $(addprefix --model ,$($(or $(3),rdc_top)_MODELS)) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(3))) \
    $(addprefix --lib ,$(call typ_libs,$(3))) --sdc constraints/rdc_top.func.sdc --sim '$(GATE_SIM_POWER)' \
    --openroad '$(OPENROAD) -exit -no_splash -threads $(THREADS)' $(2)
# $(call flat_timing,WORK FOLDER,CORNERS,MORE OPTIONS[,TOP LEVEL])
flat_timing = scripts/flat_timing --work $(1) $(addprefix --instance ,$(PARTITIONS)) $(call flat_libs,$(4)) \
    $(addprefix --corner ,$(2)) --sta '$(STA) -no_splash -exit -threads $(THREADS)' \
    --openroad '$(OPENROAD) -exit -no_splash -threads $(THREADS)' $(3)

.PHONY: idle-power flat-timing test-idle-power-bad test-flat-timing-bad
idle-power: $(SRC)/applied
	@mkdir -p $(POWER_DIR)
	$(call idle_power,$(POWER_DIR)) 2>&1 | tee $(POWER_DIR)/idle_power.txt

flat-timing:
	@mkdir -p $(FLAT_DIR)
	$(call flat_timing,$(FLAT_DIR),$(FLAT_CORNERS)) 2>&1 | tee $(FLAT_DIR)/flat_timing.txt

# The workload's VCD in the case stops long before the end of the window
# that its log gives.
POWER_BAD := tests/cases/idle_power_bad
test-idle-power-bad:
	@$(call expect_failure,$(POWER_BAD),$(POWER_DIR)/idle_power_bad.out,$(call idle_power,$(POWER_DIR)/idle_power_bad,--activity workload $(POWER_BAD)/workload.vcd $(POWER_BAD)/workload.log))

# A chain of delay cells behind the register that drives each partition's
# nbr_n_out_dec, in a copy of the partition's netlist, at the slow corner.
FLAT_BAD := tests/cases/flat_timing_slow
FLAT_HOLD_BAD := tests/cases/flat_timing_hold_margin
test-flat-timing-bad:
	@$(call expect_failure,$(FLAT_BAD),$(FLAT_DIR)/flat_timing_slow.out,$(call flat_timing,$(FLAT_DIR)/flat_timing_slow,slow,--mode func --slow $$(cat $(FLAT_BAD)/slow)))
	@$(call expect_failure,$(FLAT_HOLD_BAD),$(FLAT_DIR)/flat_timing_hold_margin.out,$(call flat_timing,$(FLAT_DIR)/flat_timing_hold_margin,fast,--mode func --hold-margin $$(cat $(FLAT_HOLD_BAD)/margin)))

# ---------------------------------------------------------------- spare cells
# The spare groups of a level's final layout (the placed one until it is
# routed): their cells, mix and ties, how far each row point lies from a
# group, the spares near the units that a change most likely touches, and the
# map that a metal-only change starts from. The report must also be seen to
# fail on its case in tests/cases/.
spare_report = python3 scripts/spare_report.py --def $(call final_def,$(1)) \
    $(addprefix --lef ,$($(1)_LEFS) $(filter %.lef,$($(1)_MACRO_VIEWS)))

.PHONY: $(addprefix spare-report-,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS)) test-spare-report-bad
$(addprefix spare-report-,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS)): spare-report-%: $(BUILD)/%/placed.odb
	@mkdir -p $(BUILD)/$*/reports
	$(call spare_report,$*) --map $(BUILD)/$*/reports/spare_map.csv | tee $(BUILD)/$*/reports/spare_report.txt

SPARE_BAD := tests/cases/spare_report_bad
test-spare-report-bad:
	@$(call expect_failure,$(SPARE_BAD),$(BUILD)/spare_report_bad.out,python3 scripts/spare_report.py \
	    --def $(SPARE_BAD)/placed.def $(addprefix --lef ,$(rdc_channel_LEFS)))

# ---------------------------------------------------------------- scan enable in capture
# The worst setup and hold slack to a scan flop's scan enable and to a clock
# gate's test enable, in capture at the slow and fast corners, on each level's
# final database with sign-off's parasitics. It reads what the routing and
# sign-off left and rebuilds nothing. It must also be seen to fail on its
# case, whose pin list names a pin that the gate does not have.
SCAN_ENABLE_CORNERS := slow fast
# $(call scan_enable_slack,LEVEL,CORNER,MORE VARIABLES)
scan_enable_slack = $(call pnr_env,$(1)) RDC_CORNER=$(2) RDC_SIGNOFF=$(SIGNOFF_DIR)/$(1) $(3) \
    $(PNR) $(PNR_OPTS) scripts/scan_enable_slack.tcl

.PHONY: scan-enable-slack test-scan-enable-slack-bad
SCAN_ENABLE_LEVELS ?= $(LEVELS)
scan-enable-slack:
	@for level in $(SCAN_ENABLE_LEVELS); do \
	    mkdir -p $(BUILD)/$$level/logs $(BUILD)/$$level/reports; \
	    for corner in $(SCAN_ENABLE_CORNERS); do \
	        log=$(BUILD)/$$level/logs/scan_enable_slack.$$corner.log; \
	        $(call scan_enable_slack,$$level,$$corner) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    done; \
	    echo "$$level:"; \
	    cat $(foreach corner,$(SCAN_ENABLE_CORNERS),$(BUILD)/$$level/reports/scan_enable_slack.$(corner).txt) \
	        | tee $(BUILD)/$$level/reports/scan_enable_slack.txt; \
	done

SCAN_ENABLE_BAD := tests/cases/scan_enable_slack_bad
test-scan-enable-slack-bad:
	@$(call expect_failure,$(SCAN_ENABLE_BAD),$(BUILD)/scan_enable_slack_bad.out,$(call scan_enable_slack,rdc_channel,slow,RDC_ENABLE_PINS=$(SCAN_ENABLE_BAD)/pins.tcl))

# ---------------------------------------------------------------- extraction against sign-off's
# The flow's extraction of a routed level against sign-off's, path by path and
# net by net, on sign-off's twenty worst hold checks at the fast corner in
# func. RDC_COMPARE_MODE, RDC_COMPARE_CORNER and RDC_COMPARE_PATHS in the
# environment choose others. It reads build/LEVEL and build/signoff/LEVEL and
# rebuilds nothing.
.PHONY: $(addprefix compare-extraction-,$(LEVELS))
$(addprefix compare-extraction-,$(LEVELS)): compare-extraction-%:
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	RDC_SIGNOFF=$(BUILD)/signoff/$* $(call pnr_env,$*) $(PNR) $(PNR_OPTS) scripts/compare_extraction.tcl \
	    2>&1 | tee $(BUILD)/$*/logs/compare_extraction.log

# ---------------------------------------------------------------- HOLD CELLS BY CLOCK PAIR
# Every hold cell of a level's final database: the stage that added it, its
# area and its worst hold path in each mode on sign-off's parasitics
# (RDC_SIGNOFF_PARASITICS in the environment names another folder), in
# reports/hold_pairs.tsv, with the sums by stage and by mode and clock pair in
# reports/hold_pairs.txt. It reads what the routing and sign-off left and
# rebuilds nothing. It must also be seen to fail on its case, whose
# parasitics folder does not exist.
# $(call hold_pairs,LEVEL,MORE VARIABLES)
hold_pairs = $(call pnr_env,$(1)) $(2) $(PNR) $(PNR_OPTS) scripts/hold_pairs.tcl

.PHONY: $(addprefix hold-pairs-,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS)) test-hold-pairs-bad
$(addprefix hold-pairs-,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS)): hold-pairs-%:
	$(call hold_pairs,$*) 2>&1 | grep -v '^\[WARNING'

HOLD_PAIRS_BAD := tests/cases/hold_pairs_bad
test-hold-pairs-bad:
	@$(call expect_failure,$(HOLD_PAIRS_BAD),$(BUILD)/hold_pairs_bad.out,$(call hold_pairs,rdc_channel,RDC_SIGNOFF_PARASITICS=$(HOLD_PAIRS_BAD)/parasitics))

# ---------------------------------------------------------------- RESET CROSSINGS
# Registers that one domain's reset clears or sets and whose output reaches,
# through logic alone, a register of another clock that is not the first stage
# of a synchronizer. It runs on the synthesized netlist with the func
# constraints, and a top reads its partitions' netlists as well. It must also
# be seen to fail on its case and on a netlist that is missing.
# $(call reset_crossing,LEVEL,MORE VARIABLES)
reset_crossing = $(call pnr_env,$(1)) RDC_TOP=$(call level_module,$(1)) RDC_RESETS="$($(1)_RESETS)" \
    RDC_BLOCK_NETLISTS="$(foreach block,$(call block_levels,$(1)),$(BUILD)/$(block)/synth.v)" $(2) \
    $(PNR) $(PNR_OPTS) scripts/reset_crossing.tcl

define reset_crossing_rule
reset-crossing-$(1): $(BUILD)/$(1)/synth.v $(foreach block,$(call block_levels,$(1)),$(BUILD)/$(block)/synth.v)
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call reset_crossing,$(1)) 2>&1 | tee $(BUILD)/$(1)/logs/reset_crossing.log
endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS),$(eval $(call reset_crossing_rule,$(level))))

RESET_CROSSING_BAD := tests/cases/reset_crossing_bad
reset_crossing_bad = $(call reset_crossing,rdc_channel,RDC_BUILD=$(BUILD)/reset_crossing_bad \
    RDC_TOP=reset_crossing_bad RDC_SDC=$(RESET_CROSSING_BAD)/clocks.sdc RDC_NETLIST=$(1))

.PHONY: $(addprefix reset-crossing-,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS)) test-reset-crossing-bad
test-reset-crossing-bad:
	@$(call expect_failure,$(RESET_CROSSING_BAD),$(BUILD)/reset_crossing_bad.out,$(call reset_crossing_bad,$(RESET_CROSSING_BAD)/netlist.v))
	@$(call expect_failure,$(RESET_CROSSING_BAD)/missing,$(BUILD)/reset_crossing_missing.out,$(call reset_crossing_bad,$(RESET_CROSSING_BAD)/missing/synth.v))

# ---------------------------------------------------------------- sign-off
# Every level from the RTL to GDS, then the sign-off command on each, the
# partition first since the top's levels check reads its verdict, then the
# project's own checks of what the command does not measure.
SIGNOFF_DIR := $(BUILD)/signoff
# SIGNOFF_RECORD=--record writes the figures of a new layout into
# runs/signoff.csv in place of comparing them
SIGNOFF_RECORD ?=
SIGNOFF_SPEF := $(SIGNOFF_DIR)/rdc_top/parasitics/slow_1p08V_125C.spef

.PHONY: signoff signoff-rdc_channel signoff-rdc_top signoff-checks
signoff: signoff-rdc_channel signoff-rdc_top signoff-checks

signoff-rdc_channel: route-rdc_channel
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/rdc_channel.toml --out $(SIGNOFF_DIR)/rdc_channel -j $(THREADS) $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_DIR)/rdc_channel.log
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $(SIGNOFF_DIR)/rdc_channel.log

signoff-rdc_top: route-rdc_top signoff-rdc_channel
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/rdc_top.toml --out $(SIGNOFF_DIR)/rdc_top -j $(THREADS) $(SIGNOFF_RECORD) 2>&1 | tee $(SIGNOFF_DIR)/rdc_top.log
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $(SIGNOFF_DIR)/rdc_top.log

# The partition's own checks, then the top's.
signoff-checks: signoff-rdc_channel
	$(MAKE) --no-print-directory scan-shift-rdc_channel four-state-rdc_channel spare-report-rdc_channel \
	    hold-pairs-rdc_channel scan-enable-slack SCAN_ENABLE_LEVELS=rdc_channel reset-crossing-rdc_channel

.PHONY: signoff-checks-rdc_top
signoff-checks-rdc_top: signoff-rdc_top
	$(MAKE) --no-print-directory trunk-report-rdc_top TRUNK_LAYOUT=$(BUILD)/rdc_top/final.odb TRUNK_SPEF=$(SIGNOFF_SPEF)
	$(MAKE) --no-print-directory scan-shift-rdc_top four-state-rdc_top
	$(MAKE) --no-print-directory idle-power flat-timing floorplan-check-routed-rdc_top
	$(MAKE) --no-print-directory spare-report-rdc_top scan-enable-slack SCAN_ENABLE_LEVELS=rdc_top hold-pairs-rdc_top \
	    reset-crossing-rdc_top
signoff: signoff-checks-rdc_top

# The project's checks that read a layout must each be seen to fail on their
# case in tests/cases/, once the layouts and sign-off's parasitics exist.
.PHONY: test-layout-checks-bad
test-layout-checks-bad: signoff-rdc_top
	$(MAKE) --no-print-directory test-scan-bad test-reset-bad test-trunk-report-bad test-idle-power-bad \
	    test-flat-timing-bad test-scan-enable-slack-bad test-hold-pairs-bad test-spare-report-bad \
	    test-reset-crossing-bad

# The floorplan check once more on the routed top: pins, pin order, outline,
# macro places and the regional gates as the floorplan stage left them.
.PHONY: floorplan-check-routed-rdc_top
floorplan-check-routed-rdc_top: $(BUILD)/rdc_top/final.odb
	python3 scripts/check_floorplan.py --design rdc_top --def $(BUILD)/rdc_top/final.def \
	    --start-def $(BUILD)/rdc_top/2_2_scan.def --settings flow/rdc_top.tcl \
	    $(addprefix --lef ,$(rdc_top_MACRO_VIEWS)) | tee $(BUILD)/rdc_top/reports/floorplan_check_routed.txt

include flow/grade_signoff.mk
include flow/derivative_signoff.mk
include flow/read_hold_hosts.mk
include flow/handoff.mk

# ---------------------------------------------------------------- CI streams
# The streams that the included files name (CI_STREAMS, each with its parts in
# CI_STREAM_NAME) run side by side, each part's sign-off command on
# CI_SIDE_JOBS jobs.
.PHONY: ci-side-by-side $(addprefix ci-stream-,$(CI_STREAMS))
ci-side-by-side:
	@$(MAKE) --no-print-directory -j$(words $(CI_STREAMS)) --output-sync=recurse CI_SIGNOFF_JOBS=$(CI_SIDE_JOBS) \
	    $(addprefix ci-stream-,$(CI_STREAMS))
$(addprefix ci-stream-,$(CI_STREAMS)): ci-stream-%:
	@mkdir -p $(CI_DIR)
	+@$(call ci_loop,$(CI_STREAM_$*),  $*: ); \
	[ $$failed -eq 0 ]
