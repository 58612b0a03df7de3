# ---------------------------------------------------------------- read_hold behind every other test
# The release's bench runs read_hold once, behind reset_all. These targets
# run it behind each other test of the bench's dispatcher, with that test's
# seed from the bench's configuration, as one sign-off bench run of a generated
# configuration under build/read_hold_hosts/NAME/. The table of hosts goes
# to hosts.rst there, and a target fails when any host fails.
READ_HOLD_HOSTS := $(BUILD)/read_hold_hosts
READ_HOLD_HOSTS_RUN = python3 scripts/read_hold_hosts.py --work $(READ_HOLD_HOSTS) --signoff '$(SIGNOFF)' \
    --jobs $(THREADS)

.PHONY: read-hold-hosts-rdc_top read-hold-hosts-rdc_top_fast read-hold-hosts-rdc_top_1k test-read-hold-hosts-bad

# 115.2 MHZ
read-hold-hosts-rdc_top: $(SRC)/applied
	$(READ_HOLD_HOSTS_RUN) --name rdc_top --design designs/rdc_top.json --seeds designs/rdc_top.json \
	    --include signoff/rdc_top.limits.toml --include signoff/rdc_top.common.toml --macro $(SRAM)

# 128 MHZ GRADE
read-hold-hosts-rdc_top_fast: $(FAST_SRC)/applied
	$(READ_HOLD_HOSTS_RUN) --name rdc_top_fast --design designs/rdc_top_fast.json --seeds designs/rdc_top_fast.json \
	    --include signoff/rdc_top_fast.limits.toml --include signoff/rdc_top.common.toml --macro $(SRAM)

# DERIVATIVE
read-hold-hosts-rdc_top_1k: $(D1K_SRC)/applied
	$(READ_HOLD_HOSTS_RUN) --name rdc_top_1k --design designs/rdc_top_1k.json --seeds designs/rdc_top_1k.json \
	    --include signoff/rdc_top_1k.limits.toml --include signoff/rdc_top.common.toml --macro $(SRAM_1K)

# BAD CASES
# Each case under tests/cases/read_hold_after_*/ names a host on which
# release 1.3.1's bench fails read_hold. All cases go into one run, which
# must fail with every finding that each case's expect lists. Behind
# crosstalk the host test itself now fails, on the golden files that the
# fixed canceller of release 1.6 gives. Release
# 1.3.1's RTL and bench are a copy under build/eco/src with its patches
# (eco/) alone.
READ_HOLD_CASES := $(sort $(wildcard tests/cases/read_hold_after_*))
ECO_SRC         := $(BUILD)/eco/src
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))

$(BUILD)/eco/sources.sha256: FORCE
	@mkdir -p $(BUILD)/eco
	@scripts/stamp.sh $@ $(wildcard rtl/*.sv) $(wildcard tb/*) $(ECO_PATCHES)
$(ECO_SRC)/applied: $(BUILD)/eco/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	cp $< $@

test-read-hold-hosts-bad: $(BUILD)/eco/src/applied
	@mkdir -p $(READ_HOLD_HOSTS)
	@out=$(READ_HOLD_HOSTS)/cases.out; \
	test -n "$(READ_HOLD_CASES)" || { echo "FAIL: no case under tests/cases/read_hold_after_*"; exit 1; }; \
	if $(READ_HOLD_HOSTS_RUN) --name cases_rdc_top_metal --design designs/rdc_top_metal.json --seeds designs/rdc_top_metal.json \
	        --include signoff/rdc_top.limits.toml --include signoff/rdc_top.common.toml --macro $(SRAM) \
	        $(addprefix --case ,$(READ_HOLD_CASES)) > $$out 2>&1; then \
	    echo "FAIL: release 1.3.1 passed read_hold on every case"; cat $$out; exit 1; \
	fi; \
	for case in $(READ_HOLD_CASES); do \
	    while read -r finding; do \
	        grep -qF -- "$$finding" $$out || { echo "FAIL: $$case: the run missed '$$finding'"; cat $$out; exit 1; }; \
	    done < $$case/expect; \
	    echo "ok: $$case fails as it should"; \
	done
