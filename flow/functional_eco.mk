# ---------------------------------------------------------------- functional ECO
# The block's method for a late functional change on the routed top
# (flow/README.rst, "Functional ECO"); the Makefile includes this file only
# while eco/ holds a patch. The released RTL and testbench stay as they are.
# The patches in eco/ are applied to a copy under build/eco/src, which the
# ECO's synthesis, its sign-off configuration (signoff/rdc_top_eco.toml,
# with designs/rdc_top_eco.json and the generated frozen list, written for
# each ECO) and its checks read.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(BUILD)/eco/sources.sha256: FORCE
	@scripts/stamp.sh $@ $(wildcard rtl/*.sv) $(wildcard tb/*) $(ECO_PATCHES)
$(ECO_SRC)/applied: $(BUILD)/eco/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	cp $< $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# ---- synthesis of the patched RTL
ECO     := $(BUILD)/rdc_top_eco
ECO_RTL  = $(shell python3 scripts/rtl_files.py --dir $(ECO_SRC)/rtl --stop rdc_channel rdc_top)

$(ECO)/synth.sha256: $(ECO_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(ECO_RTL) $(rdc_top_LIBS) $(rdc_top_LEFS) $(WIRE_RC) $(SYNTH_SCRIPT) \
	    $(call sdc_files,rdc_top) -- $(SYNTH_VERSION) $(SYNTH_OPTS) $(SYNTH_DONT_USE) $(rdc_top_BLACKBOXES) $(rdc_top_RESETS)
$(ECO)/synth.v: $(ECO)/synth.sha256
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(SYNTH) $(SYNTH_SCRIPT) -top rdc_top -out $@ -reports $(ECO)/reports \
	    -sdc constraints/rdc_top.func.sdc -files "$(ECO_RTL)" -libs "$(rdc_top_LIBS)" \
	    -lefs "$(rdc_top_LEFS)" -rc $(WIRE_RC) -blackboxes "$(rdc_top_BLACKBOXES)" \
	    -resets "$(rdc_top_RESETS)" -dont_use "$(SYNTH_DONT_USE)" $(SYNTH_OPTS) \
	    2>&1 | tee $(ECO)/logs/1_synth.log

# ---- the patch: changed cones, from the released and the patched synthesis
ECO_START     := $(TOP)/5_2_route
ECO_CONE_LIBS := $(rdc_top_LIBS) $(TOP_PARTITION)/rdc_channel_slow_1p08V_125C.lib
$(ECO)/patch.sha256: $(ECO)/synth.v $(TOP)/synth.v $(ECO_START).odb FORCE
	@scripts/stamp.sh $@ $(ECO)/synth.v $(TOP)/synth.v $(ECO_START).def $(ECO_CONE_LIBS) scripts/eco_cones.py
$(ECO)/patch.tcl: $(ECO)/patch.sha256
	python3 scripts/eco_cones.py --released $(TOP)/synth.v --patched $(ECO)/synth.v --def $(ECO_START).def \
	    $(addprefix --lib ,$(ECO_CONE_LIBS)) --module u_read_port. --prefix eco_ --tcl $@.tmp --report $(ECO)/reports/patch_cones.txt
	mv $@.tmp $@

# ---- layout: the patch on the released route, its repair, fill and checks
#   5_3_patch   eco_patch.tcl   new cells placed with the start locked, dead
#                               cells removed, clock tree, scan chain, route
#   5_4_repair  eco_repair.tcl  setup, hold and limits on the extracted layout
#   6_final   eco_final.tcl   fill, checks, DEF, netlist and parasitics
ECO_FLOW := flow/eco_lib.tcl flow/rdc_top_eco.tcl flow/trunk_lib.tcl flow/rdc_top.tcl $(FLOW_COMMON) $(call sdc_files,rdc_top) \
            $(rdc_top_LIBS) $(rdc_top_LEFS) $(TOP_VIEWS) $(TOP_FAST_LIBS) $(RCX_RULES)
eco_pnr = RDC_DESIGN=rdc_top RDC_BUILD=$(ECO) RDC_THREADS=$(THREADS) RDC_PNR_HOOK=$(PNR_HOOK) RDC_ECO_START=$(ECO_START).odb \
    $(PNR) $(PNR_OPTS) flow/$(2).tcl 2>&1 | tee $(ECO)/logs/$(1).log

# $(call eco_stage,STAGE,SCRIPT,INPUTS)
define eco_stage
$(ECO)/$(1).sha256: $(3) FORCE
	@scripts/stamp.sh $$@ $(3) flow/$(2).tcl $(ECO_FLOW) -- $(PNR_VERSION) $(PNR_OPTS)
$(ECO)/$(1).odb: $(ECO)/$(1).sha256
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$$(call eco_pnr,$(1),$(2))
endef
$(eval $(call eco_stage,5_3_patch,eco_patch,$(ECO)/patch.tcl $(ECO_START).odb))
$(eval $(call eco_stage,5_4_repair,eco_repair,$(ECO)/5_3_patch.odb))
$(eval $(call eco_stage,6_final,eco_final,$(ECO)/5_4_repair.odb))

$(ECO)/final.odb: $(ECO)/6_final.odb
	cp $(ECO)/6_final.def $(ECO)/final.def
	cp $(ECO)/6_final.v $(ECO)/final.v
	cp $< $@
$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.odb

$(ECO)/gds.sha256: $(ECO)/final.odb FORCE
	@scripts/stamp.sh $@ $(ECO)/final.def flow/merge_gds.py $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) \
	    $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map -- $(shell klayout -v)
$(ECO)/final.gds: $(ECO)/gds.sha256
	python3 flow/merge_gds.py --def $(ECO)/final.def --top rdc_top \
	    --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) --out $@.tmp 2>&1 | tee $(ECO)/logs/gds.log
	mv $@.tmp $@

$(ECO)/final.png: $(ECO)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_GDS_LEFS)" PICTURE_DEF=$(ECO)/final.def \
	    PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl \
	    2>&1 | tee $(ECO)/logs/picture.log

.PHONY: synth-rdc_top_eco route-rdc_top_eco
synth-rdc_top_eco: $(ECO)/synth.v
route-rdc_top_eco: $(ECO)/final.odb $(ECO)/final.gds $(ECO)/final.png

# ---- the [frozen] exceptions
# The patch step's list of removed start cells, as the sign-off configuration
# includes it. signoff/rdc_top_eco.frozen.toml is the committed copy; a patch
# that removes other cells stops the sign-off run until the copy is renewed
# (make eco-frozen, then commit).
$(ECO)/frozen.toml: $(ECO)/5_3_patch.odb scripts/frozen_except.py flow/rdc_top_eco.tcl
	python3 scripts/frozen_except.py --cells $(ECO)/reports/5_3_patch.cells.txt \
	    --prefix $$(awk '$$2 == "cfg(eco_prefix)" {print $$3}' flow/rdc_top_eco.tcl) --out $@

.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO)/frozen.toml
	cp $< signoff/rdc_top_eco.frozen.toml
check-eco-frozen: $(ECO)/frozen.toml
	@cmp -s $< signoff/rdc_top_eco.frozen.toml || \
	    { echo "signoff/rdc_top_eco.frozen.toml is not the patch's list $<: run make eco-frozen and commit it"; exit 1; }

# ---------------------------------------------------------------- ECO sign-off and checks
# The sign-off command on the ECO configuration, after the partition's run
# (its levels check reads that verdict), then the project's own checks on the
# ECO layout: trunk report, scan shift through the ECO's stitch, four-state
# reset of the patched synthesis, idle power, flat timing and the floorplan
# check.
ECO_SPEF := $(SIGNOFF_DIR)/rdc_top_eco/parasitics/slow_1p08V_125C.spef

.PHONY: signoff-rdc_top_eco eco-checks trunk-report-rdc_top_eco scan-shift-rdc_top_eco four-state-rdc_top_eco \
        idle-power-rdc_top_eco flat-timing-rdc_top_eco floorplan-check-rdc_top_eco
signoff-rdc_top_eco: route-rdc_top_eco check-eco-frozen signoff-rdc_channel
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/rdc_top_eco.toml --out $(SIGNOFF_DIR)/rdc_top_eco -j $(THREADS) 2>&1 | tee $(SIGNOFF_DIR)/rdc_top_eco.log
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $(SIGNOFF_DIR)/rdc_top_eco.log

eco-checks: signoff-rdc_top_eco
	$(MAKE) --no-print-directory trunk-report-rdc_top_eco scan-shift-rdc_top_eco four-state-rdc_top_eco
	$(MAKE) --no-print-directory idle-power-rdc_top_eco flat-timing-rdc_top_eco floorplan-check-rdc_top_eco

trunk-report-rdc_top_eco:
	@mkdir -p $(ECO)/reports
	$(call trunk_report,$(ECO)/final.odb,$(ECO)/trunk_report,$(TRUNK_BLOCK) --spef $(ECO_SPEF)) | tee $(ECO)/reports/trunk_report.txt

scan-shift-rdc_top_eco: $(ECO)/final.odb
	scripts/scan_shift --level rdc_top --def $(ECO)/final.def --report $(ECO)/reports/scan_chains.txt \
	    $(addprefix --lef ,$(rdc_top_LEFS) $(filter %.lef,$(rdc_top_MACRO_VIEWS))) \
	    --block rdc_channel $(call final_def,rdc_channel) $(BUILD)/rdc_channel/reports/scan_chains.txt \
	    $(addprefix --model ,$(rdc_top_MODELS)) --work $(BUILD)/scan/rdc_top_eco --openroad '$(OPENROAD)' \
	    --sim '$(GATE_SIM_SHIFT)' | tee $(ECO)/reports/scan_shift.txt

four-state-rdc_top_eco: $(ECO)/synth.v
	scripts/four_state_reset --level rdc_top --netlist $(ECO)/synth.v --block $(BUILD)/rdc_channel/synth.v \
	    $(addprefix --model ,$(rdc_top_MODELS)) --work $(BUILD)/reset/rdc_top_eco --sim '$(GATE_SIM_RESET)' \
	    | tee $(ECO)/reports/four_state.txt

idle-power-rdc_top_eco: $(ECO_SRC)/applied
	@mkdir -p $(POWER_DIR)/rdc_top_eco
	$(call idle_power,$(POWER_DIR)/rdc_top_eco,--top-build rdc_top_eco --design designs/rdc_top_eco.json) \
	    2>&1 | tee $(POWER_DIR)/rdc_top_eco/idle_power.txt

flat-timing-rdc_top_eco:
	@mkdir -p $(FLAT_DIR)/rdc_top_eco
	$(call flat_timing,$(FLAT_DIR)/rdc_top_eco,$(FLAT_CORNERS),--top-build rdc_top_eco) 2>&1 | tee $(FLAT_DIR)/rdc_top_eco/flat_timing.txt

floorplan-check-rdc_top_eco: $(ECO)/final.odb
	python3 scripts/check_floorplan.py --design rdc_top --def $(ECO)/final.def --start-def $(TOP)/2_2_scan.def \
	    --settings flow/rdc_top.tcl $(addprefix --lef ,$(rdc_top_MACRO_VIEWS)) | tee $(ECO)/reports/floorplan_check.txt

# ---------------------------------------------------------------- CI
# The ECO configuration's lock, design and bench checks, on the patched copy.
.PHONY: ci-function-rdc_top_eco
ci-function-rdc_top_eco: eco-sources
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/rdc_top_eco.toml --only lock,design,bench --out $(CI_DIR)/bench_rdc_top_eco -j $(THREADS) \
	    2>&1 | tee $(CI_DIR)/bench_rdc_top_eco.log
