# ---------------------------------------------------------------- hand-off
# Nothing here remakes a layout or writes into a level's build folder:
# build/LEVEL/final.odb is copied into build/handoff_work/ when its content
# changes, and every session works on that copy. The 115.2 MHz levels' files
# go into build/handoff/, the 128 MHz grade's into build/handoff_fast/ and the
# derivative's into build/handoff_1k/, each named by its module. The
# derivative's partition is rdc_channel, whose files are in build/handoff/.
HANDOFF      := $(BUILD)/handoff
HANDOFF_FAST := $(BUILD)/handoff_fast
HANDOFF_1K   := $(BUILD)/handoff_1k
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_OUT_rdc_channel      := $(HANDOFF)
HANDOFF_OUT_rdc_top          := $(HANDOFF)
HANDOFF_OUT_rdc_channel_fast := $(HANDOFF_FAST)
HANDOFF_OUT_rdc_top_fast     := $(HANDOFF_FAST)
HANDOFF_OUT_rdc_top_1k       := $(HANDOFF_1K)
# each top's partition level
HANDOFF_PARTITION_rdc_top      := rdc_channel
HANDOFF_PARTITION_rdc_top_fast := rdc_channel_fast
HANDOFF_PARTITION_rdc_top_1k   := rdc_channel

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
    $(if $(HANDOFF_PARTITION_$(1)),$(call sram_lib,$(1),$(subst m40C,m55C,$(HANDOFF_$(2)))) \
        $(BUILD)/$(HANDOFF_PARTITION_$(1))/$(HANDOFF_PARTITION_$(1))_$(HANDOFF_$(2)).lib)

# $(call handoff_pnr,LEVEL,LOG NAME,SCRIPT): a flow script on the copy
handoff_pnr = RDC_DESIGN=$(1) RDC_BUILD=$(HANDOFF_WORK)/$(1) RDC_THREADS=$(THREADS) RDC_PNR_HOOK=$(PNR_HOOK) \
    $(PNR) $(PNR_OPTS) flow/$(3).tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/logs/$(2).log

# The levels' layouts, sign-off configurations and the top's bench.
HANDOFF_FROM_rdc_channel   := $(BUILD)/rdc_channel
HANDOFF_CONFIG_rdc_channel := signoff/rdc_channel.toml
HANDOFF_FROM_rdc_top       := $(BUILD)/rdc_top
HANDOFF_CONFIG_rdc_top     := signoff/rdc_top.toml
HANDOFF_DESIGN             := designs/rdc_top.json
HANDOFF_BENCH_SOURCES      := $(SRC)/applied
HANDOFF_FROM_rdc_channel_fast   := $(BUILD)/rdc_channel_fast
HANDOFF_CONFIG_rdc_channel_fast := signoff/rdc_channel_fast.toml
HANDOFF_FROM_rdc_top_fast       := $(BUILD)/rdc_top_fast
HANDOFF_CONFIG_rdc_top_fast     := signoff/rdc_top_fast.toml
HANDOFF_FROM_rdc_top_1k         := $(BUILD)/rdc_top_1k
HANDOFF_CONFIG_rdc_top_1k       := signoff/rdc_top_1k.toml

# $(call handoff_sdc,LEVEL,MODE,MORE OPTIONS,OUTPUT)
handoff_sdc = python3 scripts/handoff_sdc.py --config $(HANDOFF_CONFIG_$(1)) --mode $(2) $(3) --out $(4)

# $(call handoff_level,LEVEL,MODULE)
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
$(HANDOFF_WORK)/$(1)/handoff.sha256: $(HANDOFF_WORK)/$(1)/6_final.odb $(if $(HANDOFF_PARTITION_$(1)),handoff-partition-views-$(HANDOFF_PARTITION_$(1))) FORCE
	@scripts/stamp.sh $$@ $$< flow/handoff.tcl flow/$(1).tcl $(FLOW_COMMON) $(call sdc_files,$(1)) \
	    $(call handoff_libs,$(1),slow) $(call handoff_libs,$(1),fast) $(RCX_RULES) -- $(PNR_VERSION) $(PNR_OPTS)
$(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1).pg.v $(HANDOFF_WORK)/$(1)/$(1).def \
    $(foreach rc,$(HANDOFF_RC),$(HANDOFF_WORK)/$(1)/handoff.$(rc).spef) &: $(HANDOFF_WORK)/$(1)/handoff.sha256
	$$(call handoff_pnr,$(1),handoff,handoff)

# ---- $(1): timing views, one corner a session; the slow one writes the abstract
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1),$(corner)))

# ---- $(1): the abstract, held to the netlist and the layout
$(HANDOFF_OUT_$(1))/lef/$(2).lef $(HANDOFF_OUT_$(1))/reports/$(2).abstract_check.txt &: $(HANDOFF_WORK)/$(1)/$(1).lef \
    $(HANDOFF_WORK)/$(1)/$(1).pg.v $(HANDOFF_WORK)/$(1)/$(1).def scripts/check_abstract.py
	@mkdir -p $(HANDOFF_OUT_$(1))/lef $(HANDOFF_OUT_$(1))/reports
	python3 scripts/check_abstract.py --design $(2) --lef $(HANDOFF_WORK)/$(1)/$(1).lef \
	    --netlist $(HANDOFF_WORK)/$(1)/$(1).pg.v --def $(HANDOFF_WORK)/$(1)/$(1).def \
	    | tee $(HANDOFF_OUT_$(1))/reports/$(2).abstract_check.txt
	cp $(HANDOFF_WORK)/$(1)/$(1).lef $(HANDOFF_OUT_$(1))/lef/$(2).lef

# ---- $(1): copies
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_WORK)/$(1)/$(1)_$(HANDOFF_$(corner)).lib,$(HANDOFF_OUT_$(1))/lib/$(2)_$(HANDOFF_$(corner)).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES_$(1)),$(call handoff_copy,$(HANDOFF_WORK)/$(1)/$(1)_$(mode)_$(HANDOFF_$(corner)).lib,$(HANDOFF_OUT_$(1))/lib/$(2)_$(mode)_$(HANDOFF_$(corner)).lib)))
$(foreach rc,$(HANDOFF_RC),$(call handoff_copy,$(HANDOFF_WORK)/$(1)/handoff.$(rc).spef,$(HANDOFF_OUT_$(1))/spef/$(2).$(rc).spef))
$(call handoff_copy,$(HANDOFF_WORK)/$(1)/$(1).v,$(HANDOFF_OUT_$(1))/verilog/$(2).v)
$(call handoff_copy,$(HANDOFF_WORK)/$(1)/$(1).pg.v,$(HANDOFF_OUT_$(1))/verilog/$(2).pg.v)

# ---- $(1): each mode's SDC as sign-off reads it, and without the drivers
$(HANDOFF_WORK)/$(1)/sdc.sha256: FORCE
	@scripts/stamp.sh $$@ scripts/handoff_sdc.py $(HANDOFF_CONFIG_$(1)) signoff/rdc_top.common.toml $(call sdc_files,$(1))
$(foreach mode,$(MODES),$(HANDOFF_OUT_$(1))/sdc/$(2).$(mode).sdc $(HANDOFF_OUT_$(1))/sdc/$(2).$(mode).no_driving_cell.sdc) &: \
    $(HANDOFF_WORK)/$(1)/sdc.sha256
	@mkdir -p $(HANDOFF_OUT_$(1))/sdc
	$(foreach mode,$(MODES),$(call handoff_sdc,$(1),$(mode),,$(HANDOFF_OUT_$(1))/sdc/$(2).$(mode).sdc) && \
	    $(call handoff_sdc,$(1),$(mode),--no-driving-cell,$(HANDOFF_OUT_$(1))/sdc/$(2).$(mode).no_driving_cell.sdc) &&) true

$(1)_HANDOFF := $(HANDOFF_OUT_$(1))/gds/$(2).gds $(HANDOFF_OUT_$(1))/lef/$(2).lef $(HANDOFF_OUT_$(1))/reports/$(2).abstract_check.txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT_$(1))/lib/$(2)_$(HANDOFF_$(corner)).lib \
        $(foreach mode,$(HANDOFF_MODES_$(1)),$(HANDOFF_OUT_$(1))/lib/$(2)_$(mode)_$(HANDOFF_$(corner)).lib)) \
    $(HANDOFF_OUT_$(1))/verilog/$(2).v $(HANDOFF_OUT_$(1))/verilog/$(2).pg.v \
    $(foreach rc,$(HANDOFF_RC),$(HANDOFF_OUT_$(1))/spef/$(2).$(rc).spef) \
    $(foreach mode,$(MODES),$(HANDOFF_OUT_$(1))/sdc/$(2).$(mode).sdc $(HANDOFF_OUT_$(1))/sdc/$(2).$(mode).no_driving_cell.sdc)

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_HANDOFF)
endef

# $(call handoff_view,LEVEL,CORNER). The top's sessions write a view of
# each mode (flow/mode_views.tcl), the partition's the functional one, as the
# flow does for the top.
HANDOFF_VIEWS_rdc_channel      := views
HANDOFF_VIEWS_rdc_top          := mode_views
HANDOFF_MODES_rdc_top          := shift capture
HANDOFF_VIEWS_rdc_channel_fast := views
HANDOFF_VIEWS_rdc_top_fast     := mode_views
HANDOFF_MODES_rdc_top_fast     := shift capture
HANDOFF_VIEWS_rdc_top_1k       := mode_views
HANDOFF_MODES_rdc_top_1k       := shift capture
define handoff_view
$(HANDOFF_WORK)/$(1)/views_$(2).sha256: $(HANDOFF_WORK)/$(1)/6_final.odb $(if $(HANDOFF_PARTITION_$(1)),handoff-partition-views-$(HANDOFF_PARTITION_$(1))) FORCE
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
$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS),$(eval $(call handoff_level,$(level),$(call level_module,$(level)))))

# $(call handoff_partition,LEVEL): the top's sessions read the partition's
# abstract and views where the flow left them (flow/rdc_top.tcl), so those
# must be the ones handed off; the partition's GDS is streamed with the
# cells' layouts, as the flow does, from the DEF that the hand-off session
# wrote from the copied database.
GDS_TECH := --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map
define handoff_partition
HANDOFF_PARTITION_VIEWS_$(1) := $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(HANDOFF_$(corner)).lib)
.PHONY: handoff-partition-views-$(1)
handoff-partition-views-$(1): $$(addprefix $(HANDOFF_WORK)/$(1)/,$$(HANDOFF_PARTITION_VIEWS_$(1)))
	@for view in $$(HANDOFF_PARTITION_VIEWS_$(1)); do \
	    cmp -s $(BUILD)/$(1)/$$$$view $(HANDOFF_WORK)/$(1)/$$$$view || \
	        { echo "FAIL: $(BUILD)/$(1)/$$$$view is not the view that the hand-off wrote from final.odb"; exit 1; }; \
	done

$(HANDOFF_WORK)/$(1)/gds.sha256: $(HANDOFF_WORK)/$(1)/$(1).def FORCE
	@scripts/stamp.sh $$@ $(HANDOFF_WORK)/$(1)/$(1).def flow/stream_gds.py $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) \
	    $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map -- $$(shell klayout -v)
$(HANDOFF_OUT_$(1))/gds/$(call level_module,$(1)).gds: $(HANDOFF_WORK)/$(1)/gds.sha256
	@mkdir -p $$(@D)
	python3 flow/stream_gds.py --def $(HANDOFF_WORK)/$(1)/$(1).def --top $(call level_module,$(1)) $(GDS_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --gds $(CELL_GDS) --out $$@.tmp 2>&1 | tee $(HANDOFF_WORK)/$(1)/logs/gds.log
	mv $$@.tmp $$@
endef
$(foreach level,rdc_channel $(GRADE_PARTITIONS),$(eval $(call handoff_partition,$(level))))
.PHONY: handoff-partition-views
handoff-partition-views: handoff-partition-views-rdc_channel

# $(call handoff_top,LEVEL,PARTITION LEVEL,DESIGN,BENCH SOURCES,MORE TRUNK OPTIONS,MORE POWER OPTIONS)
# The top merged with the cells, the partition's GDS above and the kit's
# SRAM; the trunk report on the copied top with its extracted slow
# parasitics, flat through the partition's netlist and parasitics from the
# hand-off; the power check on both levels' hand-off netlists.
#
# The DEF reader takes LEFs by absolute path (a relative one counts from the
# DEF's folder). A report whose check fails still belongs to the hand-off, so
# it is kept when it is complete; make handoff fails at the end on its FAIL
# lines. The power check finds each level's routed netlist and nominal
# parasitics under the flow's file names in a build folder; the hand-off's
# own stand under those names in the top's levels folder.
define handoff_top
HANDOFF_TOP_LEFS_$(1)  := $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(1)) $(abspath $(HANDOFF_WORK)/$(2)/$(2).lef)
HANDOFF_TOP_CELLS_$(1) := $(CELL_GDS) $(abspath $(HANDOFF_OUT_$(2))/gds/$(call level_module,$(2)).gds) $(call sram_gds,$(1))
$(HANDOFF_WORK)/$(1)/gds.sha256: $(HANDOFF_WORK)/$(1)/$(1).def $(HANDOFF_WORK)/$(2)/$(2).lef $(HANDOFF_OUT_$(2))/gds/$(call level_module,$(2)).gds FORCE
	@scripts/stamp.sh $$@ $(HANDOFF_WORK)/$(1)/$(1).def flow/merge_gds.py $$(HANDOFF_TOP_LEFS_$(1)) $$(HANDOFF_TOP_CELLS_$(1)) \
	    $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map -- $$(shell klayout -v)
$(HANDOFF_OUT_$(1))/gds/$(call level_module,$(1)).gds: $(HANDOFF_WORK)/$(1)/gds.sha256
	@mkdir -p $$(@D)
	python3 flow/merge_gds.py --def $(HANDOFF_WORK)/$(1)/$(1).def --top $(call level_module,$(1)) $(GDS_TECH) \
	    $$(addprefix --lef ,$$(HANDOFF_TOP_LEFS_$(1))) $$(addprefix --gds ,$$(HANDOFF_TOP_CELLS_$(1))) --out $$@.tmp \
	    2>&1 | tee $(HANDOFF_WORK)/$(1)/logs/gds.log
	mv $$@.tmp $$@

$(HANDOFF_WORK)/$(1)/trunk_report.sha256: $(HANDOFF_WORK)/$(1)/6_final.odb $(HANDOFF_WORK)/$(1)/handoff.slow.spef \
    $(HANDOFF_WORK)/$(2)/$(2).v $(HANDOFF_WORK)/$(2)/handoff.slow.spef handoff-partition-views-$(2) FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE handoff-partition-views-$(2),$$^) $(BUILD)/$(2)/$(2)_slow_1p08V_125C.lib \
	    scripts/trunk_report flow/$(1).tcl $($(1)_FLOW_MORE) $(FLOW_COMMON) $(call sdc_files,$(1)) $($(1)_LIBS) \
	    -- $(PNR_VERSION) $(PNR_OPTS)
$(HANDOFF_OUT_$(1))/reports/trunk_report.txt: $(HANDOFF_WORK)/$(1)/trunk_report.sha256
	@mkdir -p $$(@D)
	$$(call trunk_report,$(HANDOFF_WORK)/$(1)/6_final.odb,$(HANDOFF_WORK)/$(1)/trunk_report,--spef $(HANDOFF_WORK)/$(1)/handoff.slow.spef \
	    --block $(HANDOFF_WORK)/$(2)/$(2).v $(HANDOFF_WORK)/$(2)/handoff.slow.spef $(5),$(2)) | tee $$@.tmp || true
	@grep -q '^sclk insertion ' $$@.tmp || { echo "FAIL: the trunk report stopped before its figures (see $(HANDOFF_WORK)/$(1)/trunk_report)"; exit 1; }
	mv $$@.tmp $$@

HANDOFF_POWER_BENCH_$(1) := $$(shell python3 -c "import json; bench = json.load(open('$(3)'))['bench']; \
                      print(' '.join(bench['files'] + bench.get('data', [])))")
$(HANDOFF_WORK)/$(1)/power.sha256: $(foreach level,$(1) $(2),$(HANDOFF_WORK)/$(level)/$(level).v) $(4) FORCE
	@scripts/stamp.sh $$@ $(foreach level,$(1) $(2),$(HANDOFF_WORK)/$(level)/6_final.odb $(HANDOFF_WORK)/$(level)/$(level).v \
	    $(HANDOFF_WORK)/$(level)/$(level).def $(HANDOFF_WORK)/$(level)/handoff.nominal.spef) \
	    $(wildcard scripts/idle_power*) scripts/flat_timing_levels.py $(3) $$(HANDOFF_POWER_BENCH_$(1)) \
	    $($(1)_MODELS) $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(1)) $(call typ_libs,$(1)) $(call sdc_files,$(1)) -- $(GATE_SIM_POWER)
$(HANDOFF_OUT_$(1))/reports/idle_power.txt $(HANDOFF_OUT_$(1))/reports/power_workload.txt $(HANDOFF_OUT_$(1))/reports/power_idle.txt &: \
    $(HANDOFF_WORK)/$(1)/power.sha256
	@mkdir -p $(HANDOFF_OUT_$(1))/reports $(HANDOFF_WORK)/$(1)/power
	@for level in $(1) $(2); do \
	    from=$(abspath $(HANDOFF_WORK))/$$$$level; to=$(HANDOFF_WORK)/levels/$$$$level; mkdir -p $$$$to; \
	    ln -sf $$$$from/6_final.odb $$$$to/final.odb; ln -sf $$$$from/$$$$level.def $$$$to/final.def; \
	    ln -sf $$$$from/$$$$level.v $$$$to/final.v; ln -sf $$$$from/$$$$level.v $$$$to/6_final.v; \
	    ln -sf $$$$from/handoff.nominal.spef $$$$to/6_final.nominal.spef; \
	done
	$$(call idle_power,$(HANDOFF_WORK)/$(1)/power,--build $(HANDOFF_WORK)/levels --design $(3) $(6),$(1)) 2>&1 \
	    | tee $(HANDOFF_OUT_$(1))/reports/idle_power.txt.tmp || true
	@grep -q '^idle .* mW, full load .* mW' $(HANDOFF_OUT_$(1))/reports/idle_power.txt.tmp || \
	    { echo "FAIL: the power check stopped before its figures (see $(HANDOFF_WORK)/$(1)/power)"; exit 1; }
	@test $$$$(grep -c ': routed, parasitics extracted' $(HANDOFF_OUT_$(1))/reports/idle_power.txt.tmp) -eq 2 || \
	    { echo "FAIL: the power check did not read both levels' routed netlists"; exit 1; }
	cp $(HANDOFF_WORK)/$(1)/power/workload.power.txt $(HANDOFF_OUT_$(1))/reports/power_workload.txt
	cp $(HANDOFF_WORK)/$(1)/power/idle.power.txt $(HANDOFF_OUT_$(1))/reports/power_idle.txt
	mv $(HANDOFF_OUT_$(1))/reports/idle_power.txt.tmp $(HANDOFF_OUT_$(1))/reports/idle_power.txt
endef
$(eval $(call handoff_top,rdc_top,rdc_channel,$(HANDOFF_DESIGN),$(HANDOFF_BENCH_SOURCES)))
$(eval $(call handoff_top,rdc_top_fast,rdc_channel_fast,designs/rdc_top_fast.json,$(FAST_SRC)/applied,,--top-build rdc_top_fast --block-build rdc_channel_fast --sdc constraints/rdc_top_fast.func.sdc))
$(eval $(call handoff_top,rdc_top_1k,rdc_channel,designs/rdc_top_1k.json,$(D1K_SRC)/applied,--design rdc_top_1k,--top rdc_top_1k --top-build rdc_top_1k --block-build rdc_channel --sdc constraints/rdc_top_1k.func.sdc))

# ---------------------------------------------------------------- hand-off: spare maps
# Every spare cell of each level with its cell, place and group, from the
# hand-off's DEF, and the spare report on the same layout.
define handoff_spares
$(HANDOFF_OUT_$(1))/spares/$(2).csv $(HANDOFF_OUT_$(1))/reports/$(2).spare_report.txt &: $(HANDOFF_WORK)/$(1)/$(1).def scripts/spare_report.py
	@mkdir -p $(HANDOFF_OUT_$(1))/spares $(HANDOFF_OUT_$(1))/reports
	python3 scripts/spare_report.py --def $(HANDOFF_WORK)/$(1)/$(1).def \
	    $(addprefix --lef ,$($(1)_LEFS) $(if $(HANDOFF_PARTITION_$(1)),$(abspath $(HANDOFF_WORK)/$(HANDOFF_PARTITION_$(1))/$(HANDOFF_PARTITION_$(1)).lef))) \
	    --map $(HANDOFF_OUT_$(1))/spares/$(2).csv | tee $(HANDOFF_OUT_$(1))/reports/$(2).spare_report.txt.tmp || true
	@grep -q '^\(PASS\|FAIL\): spare report' $(HANDOFF_OUT_$(1))/reports/$(2).spare_report.txt.tmp || \
	    { echo "FAIL: the spare report of $(1) stopped before its verdict"; exit 1; }
	mv $(HANDOFF_OUT_$(1))/reports/$(2).spare_report.txt.tmp $(HANDOFF_OUT_$(1))/reports/$(2).spare_report.txt

endef
$(foreach level,$(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_TOPS),$(eval $(call handoff_spares,$(level),$(call level_module,$(level)))))

# ---------------------------------------------------------------- hand-off: all
# $(call handoff_files,OUT,LEVELS): every file of one hand-off folder
handoff_files = $(foreach level,$(2),$($(level)_HANDOFF)) $(1)/reports/trunk_report.txt \
    $(1)/reports/idle_power.txt $(1)/reports/power_workload.txt $(1)/reports/power_idle.txt \
    $(foreach level,$(2),$(1)/spares/$(call level_module,$(level)).csv $(1)/reports/$(call level_module,$(level)).spare_report.txt)
HANDOFF_FILES      := $(call handoff_files,$(HANDOFF),$(LEVELS))
HANDOFF_FAST_FILES := $(call handoff_files,$(HANDOFF_FAST),$(GRADE_LEVELS)) \
    $(foreach level,$(GRADE_LEVELS),$(HANDOFF_FAST)/reports/$(call level_module,$(level)).footprint.txt)
HANDOFF_1K_FILES   := $(call handoff_files,$(HANDOFF_1K),$(DERIVATIVE_TOPS))

# The grade's abstracts keep the 115.2 MHz levels' footprint: class, size and
# every pin's shapes.
$(HANDOFF_FAST)/reports/%.footprint.txt: $(HANDOFF_FAST)/lef/%.lef $(HANDOFF)/lef/%.lef scripts/compare_lef.py
	@mkdir -p $(@D)
	python3 scripts/compare_lef.py --released $(HANDOFF)/lef/$*.lef --lef $< --macro $* | tee $@.tmp || true
	@grep -q '^\(PASS\|FAIL\): footprint' $@.tmp || { echo "FAIL: the footprint comparison of $* stopped before its verdict"; exit 1; }
	mv $@.tmp $@
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS.tmp
	mv $@.tmp $@
$(HANDOFF_FAST)/SHA256SUMS: $(HANDOFF_FAST_FILES)
	cd $(HANDOFF_FAST) && sha256sum $(patsubst $(HANDOFF_FAST)/%,%,$(HANDOFF_FAST_FILES)) > SHA256SUMS.tmp
	mv $@.tmp $@
$(HANDOFF_1K)/SHA256SUMS: $(HANDOFF_1K_FILES)
	cd $(HANDOFF_1K) && sha256sum $(patsubst $(HANDOFF_1K)/%,%,$(HANDOFF_1K_FILES)) > SHA256SUMS.tmp
	mv $@.tmp $@

# The 115.2 MHz levels' hand-off, then the grade's and the derivative's, each
# failing on a report's FAIL lines.
.PHONY: handoff handoff-fast handoff-1k test-abstract-bad
handoff: $(HANDOFF)/SHA256SUMS
	@if grep -H '^FAIL' $(HANDOFF)/reports/*.txt; then \
	    echo "handoff: $(words $(HANDOFF_FILES)) files written, but the reports above fail"; exit 1; \
	fi
	@echo "handoff: $(words $(HANDOFF_FILES)) files written, and every report passes"
	$(MAKE) --no-print-directory handoff-fast
handoff-fast: $(HANDOFF_FAST)/SHA256SUMS
	@if grep -H '^FAIL' $(HANDOFF_FAST)/reports/*.txt; then \
	    echo "handoff-fast: $(words $(HANDOFF_FAST_FILES)) files written, but the reports above fail"; exit 1; \
	fi
	@echo "handoff-fast: $(words $(HANDOFF_FAST_FILES)) files written, and every report passes"
	$(MAKE) --no-print-directory handoff-1k
handoff-1k: $(HANDOFF_1K)/SHA256SUMS
	@if grep -H '^FAIL' $(HANDOFF_1K)/reports/*.txt; then \
	    echo "handoff-1k: $(words $(HANDOFF_1K_FILES)) files written, but the reports above fail"; exit 1; \
	fi
	@echo "handoff-1k: $(words $(HANDOFF_1K_FILES)) files written, and every report passes"

# The abstract check must fail on its case: an abstract taller than its die
# that misses a pin of the netlist.
ABSTRACT_BAD := tests/cases/abstract_bad
test-abstract-bad:
	@$(call expect_failure,$(ABSTRACT_BAD),$(HANDOFF_WORK)/abstract_bad.out,python3 scripts/check_abstract.py \
	    --design $$(cat $(ABSTRACT_BAD)/design) --lef $(ABSTRACT_BAD)/block.lef --netlist $(ABSTRACT_BAD)/block.v \
	    --def $(ABSTRACT_BAD)/block.def)
