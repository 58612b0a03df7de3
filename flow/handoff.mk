# ---------------------------------------------------------------- hand-off
# Nothing here remakes a layout or writes into a level's build folder:
# build/LEVEL/final.odb is copied into build/handoff_work/ when its content
# changes, and every session works on that copy.
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work

# corner names of the sessions and of their Liberty
HANDOFF_slow := slow_1p08V_125C
HANDOFF_typ  := typ_1p20V_25C
HANDOFF_fast := fast_1p32V_m40C
HANDOFF_CORNERS := slow typ fast
# the flow's extraction: nominal, with the capacitance scaled for slow and fast
HANDOFF_RC   := slow nominal fast

# $(call handoff_libs,LEVEL,CORNER): the Liberty that a session at the corner
# reads. The kit's fast SRAM view is characterized at -55 C, the cells' at -40 C.
handoff_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_$(2)).lib \
    $(if $(filter rdc_top,$(1)),$(KIT)/sg13g2_sram/lib/$(SRAM)_$(subst m40C,m55C,$(HANDOFF_$(2))).lib \
        $(TOP_PARTITION)/rdc_channel_$(HANDOFF_$(2)).lib)

# $(call handoff_pnr,LEVEL,LOG NAME,SCRIPT): a flow script on the copy
handoff_pnr = RDC_DESIGN=$(1) RDC_BUILD=$(HANDOFF_WORK)/$(1) RDC_THREADS=$(THREADS) RDC_PNR_HOOK=$(PNR_HOOK) \
    $(PNR) $(PNR_OPTS) flow/$(3).tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/logs/$(2).log

# The levels' layouts, sign-off configurations and the top's bench: the
# metal-only change's top while eco/ holds its patches (flow/metal_eco.mk),
# with its connection list and mask report.
HANDOFF_FROM_rdc_channel   := $(BUILD)/rdc_channel
HANDOFF_CONFIG_rdc_channel := signoff/rdc_channel.toml
ifdef METAL
HANDOFF_FROM_rdc_top       := $(METAL)
HANDOFF_CONFIG_rdc_top     := signoff/rdc_top_metal.toml
HANDOFF_DESIGN             := designs/rdc_top_metal.json
HANDOFF_BENCH_SOURCES      := $(ECO_SRC)/applied
HANDOFF_ECO                := $(HANDOFF)/eco/rdc_top_metal.connections.csv $(HANDOFF)/reports/mask_report.txt
else
HANDOFF_FROM_rdc_top       := $(BUILD)/rdc_top
HANDOFF_CONFIG_rdc_top     := signoff/rdc_top.toml
HANDOFF_DESIGN             := designs/rdc_top.json
endif

# $(call handoff_sdc,LEVEL,MODE,MORE OPTIONS,OUTPUT)
handoff_sdc = python3 scripts/handoff_sdc.py --config $(HANDOFF_CONFIG_$(1)) --mode $(2) $(3) --out $(4)

define handoff_level
# ---- $(1): the final database
# The copy is checked against the stamp, in case the level is saved again
# while it is copied.
$(HANDOFF_WORK)/$(1)/final.sha256: FORCE
	@scripts/stamp.sh $$@ $(HANDOFF_FROM_$(1))/final.odb
$(HANDOFF_WORK)/$(1)/6_final.odb: $(HANDOFF_WORK)/$(1)/final.sha256
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	cp $(HANDOFF_FROM_$(1))/final.odb $$@.tmp
	@grep -q "^file $$$$(sha256sum < $$@.tmp | cut -d' ' -f1) " $$< || { echo "$(HANDOFF_FROM_$(1))/final.odb changed while it was copied"; exit 1; }
	mv $$@.tmp $$@

# ---- $(1): netlists, DEF and the parasitics of each extraction corner
$(HANDOFF_WORK)/$(1)/handoff.sha256: $(HANDOFF_WORK)/$(1)/6_final.odb $(if $(filter rdc_top,$(1)),handoff-partition-views) FORCE
	@scripts/stamp.sh $$@ $$< flow/handoff.tcl flow/$(1).tcl $(FLOW_COMMON) $(call sdc_files,$(1)) \
	    $(call handoff_libs,$(1),slow) $(call handoff_libs,$(1),fast) $(RCX_RULES) -- $(PNR_VERSION) $(PNR_OPTS)
$(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1).pg.v $(HANDOFF_WORK)/$(1)/$(1).def \
    $(foreach rc,$(HANDOFF_RC),$(HANDOFF_WORK)/$(1)/handoff.$(rc).spef) &: $(HANDOFF_WORK)/$(1)/handoff.sha256
	$$(call handoff_pnr,$(1),handoff,handoff)

# ---- $(1): timing views, one corner a session; the slow one writes the abstract
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1),$(corner)))

# ---- $(1): the abstract, held to the netlist and the layout
$(HANDOFF)/lef/$(1).lef $(HANDOFF)/reports/$(1).abstract_check.txt &: $(HANDOFF_WORK)/$(1)/$(1).lef \
    $(HANDOFF_WORK)/$(1)/$(1).pg.v $(HANDOFF_WORK)/$(1)/$(1).def scripts/check_abstract.py
	@mkdir -p $(HANDOFF)/lef $(HANDOFF)/reports
	python3 scripts/check_abstract.py --design $(1) --lef $(HANDOFF_WORK)/$(1)/$(1).lef \
	    --netlist $(HANDOFF_WORK)/$(1)/$(1).pg.v --def $(HANDOFF_WORK)/$(1)/$(1).def \
	    | tee $(HANDOFF)/reports/$(1).abstract_check.txt
	cp $(HANDOFF_WORK)/$(1)/$(1).lef $(HANDOFF)/lef/$(1).lef

# ---- $(1): copies
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_WORK)/$(1)/$(1)_$(HANDOFF_$(corner)).lib,$(HANDOFF)/lib/$(1)_$(HANDOFF_$(corner)).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES_$(1)),$(call handoff_copy,$(HANDOFF_WORK)/$(1)/$(1)_$(mode)_$(HANDOFF_$(corner)).lib,$(HANDOFF)/lib/$(1)_$(mode)_$(HANDOFF_$(corner)).lib)))
$(foreach rc,$(HANDOFF_RC),$(call handoff_copy,$(HANDOFF_WORK)/$(1)/handoff.$(rc).spef,$(HANDOFF)/spef/$(1).$(rc).spef))
$(call handoff_copy,$(HANDOFF_WORK)/$(1)/$(1).v,$(HANDOFF)/verilog/$(1).v)
$(call handoff_copy,$(HANDOFF_WORK)/$(1)/$(1).pg.v,$(HANDOFF)/verilog/$(1).pg.v)

# ---- $(1): each mode's SDC as sign-off reads it, and without the drivers
$(HANDOFF_WORK)/$(1)/sdc.sha256: FORCE
	@scripts/stamp.sh $$@ scripts/handoff_sdc.py $(HANDOFF_CONFIG_$(1)) signoff/rdc_top.common.toml $(call sdc_files,$(1))
$(foreach mode,$(MODES),$(HANDOFF)/sdc/$(1).$(mode).sdc $(HANDOFF)/sdc/$(1).$(mode).no_driving_cell.sdc) &: \
    $(HANDOFF_WORK)/$(1)/sdc.sha256
	@mkdir -p $(HANDOFF)/sdc
	$(foreach mode,$(MODES),$(call handoff_sdc,$(1),$(mode),,$(HANDOFF)/sdc/$(1).$(mode).sdc) && \
	    $(call handoff_sdc,$(1),$(mode),--no-driving-cell,$(HANDOFF)/sdc/$(1).$(mode).no_driving_cell.sdc) &&) true

$(1)_HANDOFF := $(HANDOFF)/gds/$(1).gds $(HANDOFF)/lef/$(1).lef $(HANDOFF)/reports/$(1).abstract_check.txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(1)_$(HANDOFF_$(corner)).lib \
        $(foreach mode,$(HANDOFF_MODES_$(1)),$(HANDOFF)/lib/$(1)_$(mode)_$(HANDOFF_$(corner)).lib)) \
    $(HANDOFF)/verilog/$(1).v $(HANDOFF)/verilog/$(1).pg.v \
    $(foreach rc,$(HANDOFF_RC),$(HANDOFF)/spef/$(1).$(rc).spef) \
    $(foreach mode,$(MODES),$(HANDOFF)/sdc/$(1).$(mode).sdc $(HANDOFF)/sdc/$(1).$(mode).no_driving_cell.sdc)

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_HANDOFF)
endef

# $(call handoff_view,LEVEL,CORNER). The top's sessions write a view of
# each mode (flow/mode_views.tcl), the partition's the functional one, as the
# flow does for the top.
HANDOFF_VIEWS_rdc_channel := views
HANDOFF_VIEWS_rdc_top     := mode_views
HANDOFF_MODES_rdc_top     := shift capture
define handoff_view
$(HANDOFF_WORK)/$(1)/views_$(2).sha256: $(HANDOFF_WORK)/$(1)/6_final.odb $(if $(filter rdc_top,$(1)),handoff-partition-views) FORCE
	@scripts/stamp.sh $$@ $$< flow/$(HANDOFF_VIEWS_$(1)).tcl flow/$(1).tcl $(FLOW_COMMON) $(call sdc_files,$(1)) \
	    $(call handoff_libs,$(1),$(2)) $(RCX_RULES) -- $(PNR_VERSION) $(PNR_OPTS)
$(HANDOFF_WORK)/$(1)/$(1)_$(HANDOFF_$(2)).lib $(foreach mode,$(HANDOFF_MODES_$(1)),$(HANDOFF_WORK)/$(1)/$(1)_$(mode)_$(HANDOFF_$(2)).lib) \
    $(if $(filter slow,$(2)),$(HANDOFF_WORK)/$(1)/$(1).lef) &: $(HANDOFF_WORK)/$(1)/views_$(2).sha256
	RDC_CORNER=$(2) $$(call handoff_pnr,$(1),views_$(2),$(HANDOFF_VIEWS_$(1)))

endef

# $(call handoff_copy,FROM,TO)
define handoff_copy
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@

endef

HANDOFF_CHANNEL := $(HANDOFF_WORK)/rdc_channel
HANDOFF_TOP     := $(HANDOFF_WORK)/rdc_top
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# The top's sessions read the partition's abstract and views where the flow
# left them (flow/rdc_top.tcl), so those must be the ones handed off.
HANDOFF_PARTITION_VIEWS := rdc_channel.lef $(foreach corner,$(HANDOFF_CORNERS),rdc_channel_$(HANDOFF_$(corner)).lib)
.PHONY: handoff-partition-views
handoff-partition-views: $(addprefix $(HANDOFF_CHANNEL)/,$(HANDOFF_PARTITION_VIEWS))
	@for view in $(HANDOFF_PARTITION_VIEWS); do \
	    cmp -s $(TOP_PARTITION)/$$view $(HANDOFF_CHANNEL)/$$view || \
	        { echo "FAIL: $(TOP_PARTITION)/$$view is not the view that the hand-off wrote from final.odb"; exit 1; }; \
	done

# ---------------------------------------------------------------- hand-off: GDS
# The partition streamed with the cells' layouts, as the flow does; the top
# merged with the cells, the partition's GDS above and the kit's SRAM. The
# DEFs are those that the hand-off session wrote from the copied databases.
GDS_TECH        := --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map

$(HANDOFF_CHANNEL)/gds.sha256: $(HANDOFF_CHANNEL)/rdc_channel.def FORCE
	@scripts/stamp.sh $@ $(HANDOFF_CHANNEL)/rdc_channel.def flow/stream_gds.py $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) \
	    $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map -- $(shell klayout -v)
$(HANDOFF)/gds/rdc_channel.gds: $(HANDOFF_CHANNEL)/gds.sha256
	@mkdir -p $(@D)
	python3 flow/stream_gds.py --def $(HANDOFF_CHANNEL)/rdc_channel.def --top rdc_channel $(GDS_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --gds $(CELL_GDS) --out $@.tmp 2>&1 | tee $(HANDOFF_CHANNEL)/logs/gds.log
	mv $@.tmp $@

# The DEF reader takes LEFs by absolute path (a relative one counts from the
# DEF's folder).
HANDOFF_TOP_LEFS  := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(abspath $(HANDOFF_CHANNEL)/rdc_channel.lef)
HANDOFF_TOP_CELLS := $(CELL_GDS) $(abspath $(HANDOFF)/gds/rdc_channel.gds) $(SRAM_GDS)
$(HANDOFF_TOP)/gds.sha256: $(HANDOFF_TOP)/rdc_top.def $(HANDOFF_CHANNEL)/rdc_channel.lef $(HANDOFF)/gds/rdc_channel.gds FORCE
	@scripts/stamp.sh $@ $(HANDOFF_TOP)/rdc_top.def flow/merge_gds.py $(HANDOFF_TOP_LEFS) $(HANDOFF_TOP_CELLS) \
	    $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map -- $(shell klayout -v)
$(HANDOFF)/gds/rdc_top.gds: $(HANDOFF_TOP)/gds.sha256
	@mkdir -p $(@D)
	python3 flow/merge_gds.py --def $(HANDOFF_TOP)/rdc_top.def --top rdc_top $(GDS_TECH) \
	    $(addprefix --lef ,$(HANDOFF_TOP_LEFS)) $(addprefix --gds ,$(HANDOFF_TOP_CELLS)) --out $@.tmp \
	    2>&1 | tee $(HANDOFF_TOP)/logs/gds.log
	mv $@.tmp $@

# ---------------------------------------------------------------- hand-off: the top's reports
# The trunk report on the copied top with its extracted slow parasitics, and
# flat through the partition's netlist and parasitics from the hand-off.
HANDOFF_TRUNK := $(HANDOFF_WORK)/trunk_report
$(HANDOFF_TRUNK).sha256: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/handoff.slow.spef \
    $(HANDOFF_CHANNEL)/rdc_channel.v $(HANDOFF_CHANNEL)/handoff.slow.spef handoff-partition-views FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE handoff-partition-views,$^) $(TOP_PARTITION)/rdc_channel_slow_1p08V_125C.lib \
	    scripts/trunk_report flow/rdc_top.tcl $(FLOW_COMMON) $(call sdc_files,rdc_top) $(rdc_top_LIBS) \
	    -- $(PNR_VERSION) $(PNR_OPTS)
# A report whose check fails still belongs to the hand-off, so it is kept
# when it is complete; make handoff fails at the end on its FAIL lines.
$(HANDOFF)/reports/trunk_report.txt: $(HANDOFF_TRUNK).sha256
	@mkdir -p $(@D)
	$(call trunk_report,$(HANDOFF_TOP)/6_final.odb,$(HANDOFF_TRUNK),--spef $(HANDOFF_TOP)/handoff.slow.spef \
	    --block $(HANDOFF_CHANNEL)/rdc_channel.v $(HANDOFF_CHANNEL)/handoff.slow.spef \
	    $(if $(METAL),--connections $(CONNECTIONS))) | tee $@.tmp || true
	@grep -q '^sclk insertion ' $@.tmp || { echo "FAIL: the trunk report stopped before its figures (see $(HANDOFF_TRUNK))"; exit 1; }
	mv $@.tmp $@

# The power check finds each level's routed netlist and nominal parasitics
# under the flow's file names in a build folder; the hand-off's own stand
# under those names in HANDOFF_LEVELS.
HANDOFF_POWER  := $(HANDOFF_WORK)/power
HANDOFF_LEVELS := $(HANDOFF_WORK)/levels
POWER_BENCH    := $(shell python3 -c "import json; bench = json.load(open('$(HANDOFF_DESIGN)'))['bench']; \
                      print(' '.join(bench['files'] + bench.get('data', [])))")
$(HANDOFF_POWER).sha256: $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level)/$(level).v) $(HANDOFF_BENCH_SOURCES) FORCE
	@scripts/stamp.sh $@ $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level)/6_final.odb $(HANDOFF_WORK)/$(level)/$(level).v \
	    $(HANDOFF_WORK)/$(level)/$(level).def $(HANDOFF_WORK)/$(level)/handoff.nominal.spef) \
	    $(wildcard scripts/idle_power*) scripts/flat_timing_levels.py $(HANDOFF_DESIGN) $(POWER_BENCH) \
	    $(rdc_top_MODELS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(TYP_LIBS) $(call sdc_files,rdc_top) -- $(GATE_SIM_POWER)
$(HANDOFF)/reports/idle_power.txt $(HANDOFF)/reports/power_workload.txt $(HANDOFF)/reports/power_idle.txt &: \
    $(HANDOFF_POWER).sha256
	@mkdir -p $(HANDOFF)/reports $(HANDOFF_POWER)
	@for level in $(LEVELS); do \
	    from=$(abspath $(HANDOFF_WORK))/$$level; to=$(HANDOFF_LEVELS)/$$level; mkdir -p $$to; \
	    ln -sf $$from/6_final.odb $$to/final.odb; ln -sf $$from/$$level.def $$to/final.def; \
	    ln -sf $$from/$$level.v $$to/final.v; ln -sf $$from/$$level.v $$to/6_final.v; \
	    ln -sf $$from/handoff.nominal.spef $$to/6_final.nominal.spef; \
	done
	$(call idle_power,$(HANDOFF_POWER),--build $(HANDOFF_LEVELS) --design $(HANDOFF_DESIGN)) 2>&1 | tee $(HANDOFF)/reports/idle_power.txt.tmp || true
	@grep -q '^idle .* mW, full load .* mW' $(HANDOFF)/reports/idle_power.txt.tmp || \
	    { echo "FAIL: the power check stopped before its figures (see $(HANDOFF_POWER))"; exit 1; }
	@test $$(grep -c ': routed, parasitics extracted' $(HANDOFF)/reports/idle_power.txt.tmp) -eq 2 || \
	    { echo "FAIL: the power check did not read both levels' routed netlists"; exit 1; }
	cp $(HANDOFF_POWER)/workload.power.txt $(HANDOFF)/reports/power_workload.txt
	cp $(HANDOFF_POWER)/idle.power.txt $(HANDOFF)/reports/power_idle.txt
	mv $(HANDOFF)/reports/idle_power.txt.tmp $(HANDOFF)/reports/idle_power.txt

# ---------------------------------------------------------------- hand-off: spare maps
# Every spare cell of each level with its cell, place and group, from the
# hand-off's DEF, and the spare report on the same layout.
define handoff_spares
$(HANDOFF)/spares/$(1).csv $(HANDOFF)/reports/$(1).spare_report.txt &: $(HANDOFF_WORK)/$(1)/$(1).def scripts/spare_report.py
	@mkdir -p $(HANDOFF)/spares $(HANDOFF)/reports
	python3 scripts/spare_report.py --def $(HANDOFF_WORK)/$(1)/$(1).def \
	    $(addprefix --lef ,$($(1)_LEFS) $(if $(filter rdc_top,$(1)),$(abspath $(HANDOFF_CHANNEL)/rdc_channel.lef))) \
	    $(if $(and $(METAL),$(filter rdc_top,$(1))),--connections $(CONNECTIONS)) \
	    --map $(HANDOFF)/spares/$(1).csv | tee $(HANDOFF)/reports/$(1).spare_report.txt.tmp || true
	@grep -q '^\(PASS\|FAIL\): spare report' $(HANDOFF)/reports/$(1).spare_report.txt.tmp || \
	    { echo "FAIL: the spare report of $(1) stopped before its verdict"; exit 1; }
	mv $(HANDOFF)/reports/$(1).spare_report.txt.tmp $(HANDOFF)/reports/$(1).spare_report.txt

endef
$(foreach level,$(LEVELS),$(eval $(call handoff_spares,$(level))))

# ---------------------------------------------------------------- hand-off: the change
# The connection list and the mask report of the metal-only change.
ifdef METAL
$(HANDOFF)/eco/rdc_top_metal.connections.csv: $(METAL)/final.odb check-eco-connections
	@mkdir -p $(@D)
	cp $(CONNECTIONS) $@
$(HANDOFF)/reports/mask_report.txt: $(TOP)/final.gds $(METAL)/final.gds scripts/mask_report.py
	@mkdir -p $(@D)
	python3 scripts/mask_report.py --before $(TOP)/final.gds --after $(METAL)/final.gds --layers $(MASK_LAYERS) \
	    | tee $@.tmp || true
	@grep -q '^\(PASS\|FAIL\): mask report' $@.tmp || { echo "FAIL: the mask report stopped before its verdict"; exit 1; }
	mv $@.tmp $@
endif

# ---------------------------------------------------------------- hand-off: all
HANDOFF_FILES := $(foreach level,$(LEVELS),$($(level)_HANDOFF)) $(HANDOFF)/reports/trunk_report.txt $(HANDOFF_ECO) \
    $(HANDOFF)/reports/idle_power.txt $(HANDOFF)/reports/power_workload.txt $(HANDOFF)/reports/power_idle.txt \
    $(foreach level,$(LEVELS),$(HANDOFF)/spares/$(level).csv $(HANDOFF)/reports/$(level).spare_report.txt)
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS.tmp
	mv $@.tmp $@

.PHONY: handoff test-abstract-bad
handoff: $(HANDOFF)/SHA256SUMS
	@if grep -H '^FAIL' $(HANDOFF)/reports/*.txt; then \
	    echo "handoff: $(words $(HANDOFF_FILES)) files written, but the reports above fail"; exit 1; \
	fi
	@echo "handoff: $(words $(HANDOFF_FILES)) files written, and every report passes"

# The abstract check must fail on its case: an abstract taller than its die
# that misses a pin of the netlist.
ABSTRACT_BAD := tests/cases/abstract_bad
test-abstract-bad:
	@$(call expect_failure,$(ABSTRACT_BAD),$(HANDOFF_WORK)/abstract_bad.out,python3 scripts/check_abstract.py \
	    --design $$(cat $(ABSTRACT_BAD)/design) --lef $(ABSTRACT_BAD)/block.lef --netlist $(ABSTRACT_BAD)/block.v \
	    --def $(ABSTRACT_BAD)/block.def)
