# ---------------------------------------------------------------- the derivative: segment ownership
# The derivative's RTL asserts at every write of a head's SRAM that address
# bit 9 names a segment that the reader has not taken (segment_owner in
# rdc_sram_2p_1k; the sign-off command's bench may not reach inside the
# design).
# The bench must fail on it with a packer that writes the other segment of its
# head.
SEGMENT_OWNER_BAD  := tests/cases/segment_owner_bad
SEGMENT_OWNER_WORK := $(BUILD)/segment_owner_bad
SEGMENT_OWNER_TEST := +test=workload +seed=1

D1K_BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/rdc_top_1k.json")); print(*d["files"], *d["bench"]["files"])')

# $(call segment_owner_sim,FILE LIST)
segment_owner_sim = $(subst {files},$(1),$(subst {top},rdc_top_tb,$(subst {seed},1,$(GATE_SIM_RESET))))

$(SEGMENT_OWNER_WORK)/files.f: $(D1K_SRC)/applied $(SEGMENT_OWNER_BAD)/edit.sed designs/rdc_top_1k.json
	@mkdir -p $(@D)
	@sed -f $(SEGMENT_OWNER_BAD)/edit.sed $(D1K_SRC)/rtl/rdc_packer.sv > $(@D)/rdc_packer.sv
	@! cmp -s $(D1K_SRC)/rtl/rdc_packer.sv $(@D)/rdc_packer.sv || { echo "FAIL: $(SEGMENT_OWNER_BAD)/edit.sed changed nothing"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL +incdir+$(D1K_SRC)/tb $(rdc_top_1k_MODELS) \
	    $(patsubst $(D1K_SRC)/rtl/rdc_packer.sv,$(@D)/rdc_packer.sv,$(D1K_BENCH_FILES)) > $@

# BAD CASE
.PHONY: test-segment-owner-bad
test-segment-owner-bad: $(SEGMENT_OWNER_WORK)/files.f
	@$(call expect_failure,$(SEGMENT_OWNER_BAD),$(SEGMENT_OWNER_WORK)/run.out,$(call segment_owner_sim,$<) $(SEGMENT_OWNER_TEST))
