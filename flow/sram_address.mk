# ---------------------------------------------------------------- SRAM address registers
# Each 1024x32 SRAM holds both segments of a head, and bit 9 of each address
# selects the segment. Every address bit of both ports must therefore come
# from a register without reset, so that an asynchronous reset just before a
# clock edge cannot move a write into the segment that the reader holds. The
# check reads the synthesized netlist, and the routed one once it exists.
SRAM_ADDRESS_BAD := tests/cases/sram_address_bad

# $(call sram_address,LEVEL,NETLIST)
sram_address = python3 scripts/check_sram_address.py --netlist $(2) --top $(call level_module,$(1)) \
    $(foreach lib,$($(1)_LIBS),--liberty $(lib)) --instances $($(1)_SRAM_COUNT)

.PHONY: sram-address-rdc_top_1k test-sram-address-bad
sram-address-rdc_top_1k: $(BUILD)/rdc_top_1k/synth.v
	@mkdir -p $(BUILD)/rdc_top_1k/reports
	@{ status=0; for netlist in $< $(wildcard $(BUILD)/rdc_top_1k/final.v); do \
	    $(call sram_address,rdc_top_1k,$$netlist) || status=1; done; exit $$status; } \
	    | tee $(BUILD)/rdc_top_1k/reports/sram_address.txt

# BAD CASE
test-sram-address-bad: $(BUILD)/rdc_top_1k/synth.v
	@mkdir -p $(BUILD)/sram_address_bad
	@sed -f $(SRAM_ADDRESS_BAD)/edit.sed $< > $(BUILD)/sram_address_bad/synth.v
	@! cmp -s $< $(BUILD)/sram_address_bad/synth.v || { echo "FAIL: $(SRAM_ADDRESS_BAD)/edit.sed changed nothing"; exit 1; }
	@$(call expect_failure,$(SRAM_ADDRESS_BAD),$(BUILD)/sram_address_bad.out,$(call sram_address,rdc_top_1k,$(BUILD)/sram_address_bad/synth.v))
