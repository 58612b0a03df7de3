# ---------------------------------------------------------------- metal-only ECO
# Release 1.3.1 on release 1.3's routed top (flow/README.rst, "Metal-only
# ECO"). The RTL and testbench patches in eco/ are applied to a copy under
# build/eco/src, which the reference synthesis, the sign-off configuration
# signoff/rdc_top_metal.toml and the checks read. The main line's rtl/ and tb/
# stay as locked, and make signoff still builds release 1.3 first.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(BUILD)/eco/sources.sha256: FORCE
	@mkdir -p $(BUILD)/eco
	@scripts/stamp.sh $@ $(wildcard rtl/*.sv) $(wildcard tb/*) $(ECO_PATCHES)
$(ECO_SRC)/applied: $(BUILD)/eco/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	cp $< $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# ---- the patched RTL synthesized again, as the reference for equivalence
METAL     := $(BUILD)/rdc_top_metal
METAL_RTL  = $(shell python3 scripts/rtl_files.py --dir $(ECO_SRC)/rtl --stop rdc_channel rdc_top)

$(METAL)/synth.sha256: $(ECO_SRC)/applied FORCE
	@mkdir -p $(METAL)
	@scripts/stamp.sh $@ $(METAL_RTL) $(rdc_top_LIBS) $(rdc_top_LEFS) $(WIRE_RC) $(SYNTH_SCRIPT) \
	    $(call sdc_files,rdc_top) -- $(SYNTH_VERSION) $(SYNTH_OPTS) $(SYNTH_DONT_USE) $(rdc_top_BLACKBOXES) $(rdc_top_RESETS)
$(METAL)/synth.v: $(METAL)/synth.sha256
	@mkdir -p $(METAL)/logs $(METAL)/reports
	$(SYNTH) $(SYNTH_SCRIPT) -top rdc_top -out $@ -reports $(METAL)/reports \
	    -sdc constraints/rdc_top.func.sdc -files "$(METAL_RTL)" -libs "$(rdc_top_LIBS)" \
	    -lefs "$(rdc_top_LEFS)" -rc $(WIRE_RC) -blackboxes "$(rdc_top_BLACKBOXES)" \
	    -resets "$(rdc_top_RESETS)" -dont_use "$(SYNTH_DONT_USE)" $(SYNTH_OPTS) \
	    2>&1 | tee $(METAL)/logs/1_synth.log

.PHONY: synth-rdc_top_metal
synth-rdc_top_metal: $(METAL)/synth.v

# ---- the ECO stage on release 1.3's routed top (flow/metal_eco.tcl)
# Spare cells rewired, the changed nets routed on Metal1 to Metal4, the
# checks, the connection list, the netlist and the extracted parasitics.
# eco/rdc_top_metal.connections.csv is the committed copy of the list.
METAL_START := $(TOP)/6_final.odb
METAL_FLOW  := flow/metal_eco.tcl flow/rdc_top_metal.tcl $(PNR_ECO_HOOK) flow/rdc_top.tcl $(FLOW_COMMON) $(call sdc_files,rdc_top) \
               $(rdc_top_LIBS) $(rdc_top_LEFS) $(TOP_VIEWS) $(TOP_FAST_LIBS) $(RCX_RULES)

$(METAL)/6_final.sha256: $(METAL_START) FORCE
	@mkdir -p $(METAL)/logs $(METAL)/reports
	@scripts/stamp.sh $@ $(METAL_START) $(METAL_FLOW) -- $(PNR_VERSION) $(PNR_OPTS)
$(METAL)/6_final.odb: $(METAL)/6_final.sha256
	RDC_DESIGN=rdc_top RDC_BUILD=$(METAL) RDC_THREADS=$(THREADS) RDC_PNR_HOOK=$(PNR_HOOK) RDC_PNR_ECO_HOOK=$(PNR_ECO_HOOK) RDC_ECO_START=$(METAL_START) \
	    $(PNR) $(PNR_OPTS) flow/metal_eco.tcl 2>&1 | tee $(METAL)/logs/6_final.log

$(METAL)/final.odb: $(METAL)/6_final.odb
	cp $(METAL)/6_final.def $(METAL)/final.def
	cp $(METAL)/6_final.v $(METAL)/final.v
	cp $< $@
$(METAL)/final.def $(METAL)/final.v $(METAL)/reports/connections.csv: $(METAL)/final.odb

$(METAL)/gds.sha256: $(METAL)/final.odb FORCE
	@scripts/stamp.sh $@ $(METAL)/final.def flow/merge_gds.py $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) \
	    $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map -- $(shell klayout -v)
$(METAL)/final.gds: $(METAL)/gds.sha256
	python3 flow/merge_gds.py --def $(METAL)/final.def --top rdc_top \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) --out $@.tmp 2>&1 | tee $(METAL)/logs/gds.log
	mv $@.tmp $@

# the top with the used spares and the changed nets marked, whole and
# around the two logic channels that the change touches
ECO_PICTURE = python3 scripts/eco_picture.py --def $(METAL)/final.def $(addprefix --lef ,$(TOP_GDS_LEFS)) \
    --connections $(METAL)/reports/connections.csv
$(METAL)/final.png $(METAL)/final_eco.png &: $(METAL)/final.odb scripts/eco_picture.py
	$(ECO_PICTURE) --width 1200 --out $(METAL)/final.png
	$(ECO_PICTURE) --area 1950 420 2800 760 --out $(METAL)/final_eco.png

.PHONY: route-rdc_top_metal eco-connections check-eco-connections
route-rdc_top_metal: $(METAL)/final.odb $(METAL)/final.gds $(METAL)/final.png $(METAL)/final_eco.png

# The committed connection list must be the stage's own.
eco-connections: $(METAL)/final.odb
	cp $(METAL)/reports/connections.csv eco/rdc_top_metal.connections.csv
check-eco-connections: $(METAL)/final.odb
	@cmp -s $(METAL)/reports/connections.csv eco/rdc_top_metal.connections.csv || \
	    { echo "eco/rdc_top_metal.connections.csv is not the stage's list: run make eco-connections and commit it"; exit 1; }

# ---------------------------------------------------------------- release 1.3.1: checks with the connection list
# The project's checks on the metal-only change's layout, each told by the
# ECO stage's connection list which spares the change wires in, and the mask
# report of its GDS against release 1.3's. They read what the ECO stage and
# its sign-off left and rebuild nothing but the bad case's copy. Sign-off of
# the change is taken to write to $(SIGNOFF_DIR)/rdc_top_metal, as
# signoff-rdc_top does for the top.
CONNECTIONS  := $(METAL)/reports/connections.csv
METAL_SPEF   := $(SIGNOFF_DIR)/rdc_top_metal/parasitics/slow_1p08V_125C.spef
MASK_LAYERS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
# the layout tool's sessions read the used spares' names from the environment
USED_SPARES  := $(METAL)/reports/used_spares.txt

.PHONY: mask-report-rdc_top_metal spare-report-rdc_top_metal floorplan-check-rdc_top_metal \
    scan-shift-rdc_top_metal trunk-report-rdc_top_metal scan-enable-slack-rdc_top_metal \
    checks-rdc_top_metal test-mask-report-bad test-spare-report-unlisted

# MASKS
# Only Metal1 to Metal4 and Via1 to Via3 may change; every instance and
# every cell below the top must come out exactly as release 1.3 has them.
mask-report-rdc_top_metal: $(TOP)/final.gds $(METAL)/final.gds
	@mkdir -p $(METAL)/reports
	python3 scripts/mask_report.py --before $(TOP)/final.gds --after $(METAL)/final.gds --layers $(MASK_LAYERS) \
	    | tee $(METAL)/reports/mask_report.txt

# One standard cell moved one site east, in a copy of release 1.3's GDS that
# the case's script writes at test time.
MASK_BAD := tests/cases/mask_report_bad
test-mask-report-bad: $(TOP)/final.gds
	@python3 $(MASK_BAD)/move_cell.py --gds $(TOP)/final.gds --out $(BUILD)/mask_report_bad/moved.gds
	@$(call expect_failure,$(MASK_BAD),$(BUILD)/mask_report_bad/mask_report.out,python3 scripts/mask_report.py \
	    --before $(TOP)/final.gds --after $(BUILD)/mask_report_bad/moved.gds --layers $(MASK_LAYERS))

# SPARES AND CHAINS
spare-report-rdc_top_metal: $(METAL)/final.odb
	@mkdir -p $(METAL)/reports
	python3 scripts/spare_report.py --def $(METAL)/final.def \
	    $(addprefix --lef ,$(rdc_top_LEFS) $(filter %.lef,$(rdc_top_MACRO_VIEWS))) \
	    --connections $(CONNECTIONS) --map $(METAL)/reports/spare_map.csv | tee $(METAL)/reports/spare_report.txt

# A spare flip-flop rewired in the layout that the case's list leaves out,
# and a listed spare that the layout does not have.
SPARE_UNLISTED := tests/cases/spare_report_unlisted
test-spare-report-unlisted:
	@$(call expect_failure,$(SPARE_UNLISTED),$(BUILD)/spare_report_unlisted.out,python3 scripts/spare_report.py \
	    --def $(SPARE_UNLISTED)/placed.def --connections $(SPARE_UNLISTED)/connections.csv \
	    $(addprefix --lef ,$(rdc_channel_LEFS)))

# The floorplan targets are release 1.3's: its settings and its start.
floorplan-check-rdc_top_metal: $(METAL)/final.odb
	python3 scripts/check_floorplan.py --design rdc_top --def $(METAL)/final.def \
	    --start-def $(TOP)/2_2_scan.def --settings flow/rdc_top.tcl \
	    $(addprefix --lef ,$(rdc_top_MACRO_VIEWS)) --connections $(CONNECTIONS) \
	    | tee $(METAL)/reports/floorplan_check.txt

# The change stitches nothing again, so release 1.3's stitching report gives
# the chains' lengths before the spare flip-flops that the list connects.
scan-shift-rdc_top_metal: $(METAL)/final.odb
	scripts/scan_shift --level rdc_top --def $(METAL)/final.def --report $(TOP)/reports/scan_chains.txt \
	    $(addprefix --lef ,$(rdc_top_LEFS) $(filter %.lef,$(rdc_top_MACRO_VIEWS))) \
	    --block rdc_channel $(call final_def,rdc_channel) $(BUILD)/rdc_channel/reports/scan_chains.txt \
	    $(addprefix --model ,$(rdc_top_MODELS)) --work $(BUILD)/scan/rdc_top_metal --openroad '$(OPENROAD)' \
	    --sim '$(GATE_SIM_SHIFT)' --connections $(CONNECTIONS)

# CLOCKS AND SCAN ENABLE
trunk-report-rdc_top_metal: $(METAL)/final.odb
	@mkdir -p $(METAL)/reports
	$(call trunk_report,$(METAL)/final.odb,$(METAL)/trunk_report,$(TRUNK_BLOCK) --spef $(METAL_SPEF) \
	    --connections $(CONNECTIONS)) | tee $(METAL)/reports/trunk_report.txt

$(USED_SPARES): $(METAL)/final.odb
	@mkdir -p $(dir $@)
	python3 scripts/connection_list.py $(CONNECTIONS) > $@

scan-enable-slack-rdc_top_metal: $(USED_SPARES)
	@mkdir -p $(METAL)/logs $(METAL)/reports
	@for corner in $(SCAN_ENABLE_CORNERS); do \
	    log=$(METAL)/logs/scan_enable_slack.$$corner.log; \
	    RDC_DESIGN=rdc_top RDC_BUILD=$(METAL) RDC_THREADS=$(THREADS) RDC_PNR_HOOK=$(PNR_HOOK) RDC_CORNER=$$corner \
	    RDC_SIGNOFF=$(SIGNOFF_DIR)/rdc_top_metal RDC_USED_SPARES="$$(cat $(USED_SPARES))" \
	        $(PNR) $(PNR_OPTS) scripts/scan_enable_slack.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done
	cat $(foreach corner,$(SCAN_ENABLE_CORNERS),$(METAL)/reports/scan_enable_slack.$(corner).txt) \
	    | tee $(METAL)/reports/scan_enable_slack.txt

checks-rdc_top_metal: mask-report-rdc_top_metal spare-report-rdc_top_metal floorplan-check-rdc_top_metal \
    scan-shift-rdc_top_metal trunk-report-rdc_top_metal scan-enable-slack-rdc_top_metal


# ---------------------------------------------------------------- sign-off of the change
# The sign-off command on the ECO configuration after the partition's run,
# whose verdict its levels check reads, and the project's checks on the ECO
# layout: the trunk report with the new sinks, idle power with the bit at 0,
# flat timing in every mode at both corners, scan shift through the chains
# at their new lengths, the four-state reset check of the ECO's netlist, the
# floorplan check, the spare report, the scan-enable slack and the mask
# report. make signoff runs them after release 1.3's sign-off of both levels
# and the partition's own checks; release 1.3's top keeps its checks under
# signoff-checks-rdc_top.
METAL_SIGNOFF_LOG := $(SIGNOFF_DIR)/rdc_top_metal.log

.PHONY: signoff-rdc_top_metal four-state-rdc_top_metal idle-power-rdc_top_metal flat-timing-rdc_top_metal \
    signoff-checks-rdc_top_metal
signoff-rdc_top_metal: route-rdc_top_metal $(METAL)/synth.v check-eco-connections signoff-rdc_channel
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/rdc_top_metal.toml --out $(SIGNOFF_DIR)/rdc_top_metal -j $(THREADS) $(SIGNOFF_RECORD) \
	    2>&1 | tee $(METAL_SIGNOFF_LOG)
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $(METAL_SIGNOFF_LOG)

four-state-rdc_top_metal: $(METAL)/final.odb
	scripts/four_state_reset --level rdc_top --netlist $(METAL)/final.v --block $(BUILD)/rdc_channel/synth.v \
	    $(addprefix --model ,$(rdc_top_MODELS)) --work $(BUILD)/reset/rdc_top_metal --sim '$(GATE_SIM_RESET)' \
	    | tee $(METAL)/reports/four_state.txt

idle-power-rdc_top_metal: $(ECO_SRC)/applied
	@mkdir -p $(POWER_DIR)/rdc_top_metal
	$(call idle_power,$(POWER_DIR)/rdc_top_metal,--top-build rdc_top_metal --design designs/rdc_top_metal.json) \
	    2>&1 | tee $(POWER_DIR)/rdc_top_metal/idle_power.txt

flat-timing-rdc_top_metal:
	@mkdir -p $(FLAT_DIR)/rdc_top_metal
	$(call flat_timing,$(FLAT_DIR)/rdc_top_metal,$(FLAT_CORNERS),--top-build rdc_top_metal) \
	    2>&1 | tee $(FLAT_DIR)/rdc_top_metal/flat_timing.txt

signoff-checks-rdc_top_metal: signoff-rdc_top_metal
	$(MAKE) --no-print-directory trunk-report-rdc_top_metal mask-report-rdc_top_metal spare-report-rdc_top_metal \
	    floorplan-check-rdc_top_metal
	$(MAKE) --no-print-directory scan-shift-rdc_top_metal four-state-rdc_top_metal idle-power-rdc_top_metal \
	    flat-timing-rdc_top_metal scan-enable-slack-rdc_top_metal

signoff: signoff-rdc_top_metal signoff-checks-rdc_top_metal
test-layout-checks-bad: test-mask-report-bad

# ---------------------------------------------------------------- CI
# The ECO configuration's lock, design and bench checks, on the patched copy.
.PHONY: ci-function-rdc_top_metal
ci-function-rdc_top_metal: eco-sources
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/rdc_top_metal.toml --only lock,design,bench --out $(CI_DIR)/bench_rdc_top_metal -j $(THREADS) \
	    2>&1 | tee $(CI_DIR)/bench_rdc_top_metal.log
	@grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/bench_rdc_top_metal.log

CI_PARTS += function-rdc_top_metal
ci-test-checks: test-spare-report-unlisted
