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

.PHONY: route-rdc_top_metal eco-connections check-eco-connections
route-rdc_top_metal: $(METAL)/final.odb $(METAL)/final.gds

# The committed connection list must be the stage's own.
eco-connections: $(METAL)/final.odb
	cp $(METAL)/reports/connections.csv eco/rdc_top_metal.connections.csv
check-eco-connections: $(METAL)/final.odb
	@cmp -s $(METAL)/reports/connections.csv eco/rdc_top_metal.connections.csv || \
	    { echo "eco/rdc_top_metal.connections.csv is not the stage's list: run make eco-connections and commit it"; exit 1; }

# ---------------------------------------------------------------- CI
# The ECO configuration's lock, design and bench checks, on the patched copy.
.PHONY: ci-function-rdc_top_metal
ci-function-rdc_top_metal: eco-sources
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/rdc_top_metal.toml --only lock,design,bench --out $(CI_DIR)/bench_rdc_top_metal -j $(THREADS) \
	    2>&1 | tee $(CI_DIR)/bench_rdc_top_metal.log
