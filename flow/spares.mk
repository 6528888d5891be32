# SPARE CELLS

# Every point of a level's rows must have a spare of each kind within reach,
# and every spare input must be held by a tie cell. The check reads the final
# DEF as it stands and builds nothing. A failing level does not stop the others.
SPARES_CHECK := python3 scripts/check_spares.py
SPARES_DIR ?= $(BUILD)/spares
spare_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: check-spares check-spares-cases check-spares-selftest

check-spares:
	failed=0; \
	for level in $(or $(LEVEL),$(LEVELS)); do \
	  $(SPARES_CHECK) $(BUILD)/$$level/6_final.def $(addprefix --lef ,$(spare_lefs)) || failed=1; \
	done; \
	exit $$failed

# CASES

# make_cases.py wrote the committed cases. The good layout must pass, and each
# bad one must fail with the line that it was made for.
SPARES_CASES := tests/cases/spares
SPARES_CASE_CHECK = $(SPARES_CHECK) --lef $(SPARES_CASES)/cells.lef --reach 25

define spares_bad
	@echo "== $(1)"
	@status=0; $(2) > $(SPARES_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E "^(FAIL|SPARES)" $(SPARES_DIR)/$(1).log || true; \
	if [ $$status -ne 0 ] && grep -q -E '$(3)' $(SPARES_DIR)/$(1).log; then \
	  echo "CASE PASS $(1): the check failed, exit $$status"; \
	else \
	  echo "CASE FAIL $(1): exit $$status, a failure with '$(3)' was wanted"; exit 1; \
	fi
endef

check-spares-cases:
	@mkdir -p $(SPARES_DIR)
	@echo "== good"
	@status=0; $(SPARES_CASE_CHECK) $(SPARES_CASES)/good.def > $(SPARES_DIR)/good.log 2>&1 || status=$$?; \
	tail -1 $(SPARES_DIR)/good.log; \
	if [ $$status -eq 0 ] && tail -1 $(SPARES_DIR)/good.log | grep -q "^SPARES PASS"; then \
	  echo "CASE PASS good: the check passed"; \
	else \
	  echo "CASE FAIL good: exit $$status, a pass was wanted"; exit 1; \
	fi
	$(call spares_bad,east_removed,$(SPARES_CASE_CHECK) $(SPARES_CASES)/east_removed.def,^FAIL coverage: )
	$(call spares_bad,untied,$(SPARES_CASE_CHECK) $(SPARES_CASES)/untied.def,^FAIL ties: 1 spare inputs)
	$(call spares_bad,no_xor,$(SPARES_CASE_CHECK) $(SPARES_CASES)/no_xor.def,^FAIL kinds: no xor2 spare)
	$(call spares_bad,unparsed,$(SPARES_CASE_CHECK) $(SPARES_CASES)/unparsed.def,^FAIL input: .*cannot read)
	$(call spares_bad,missing,$(SPARES_CASE_CHECK) $(SPARES_DIR)/missing.def,^FAIL input: .*No such file)
	@echo "SPARES CASES PASS: the good layout passed and every bad one failed"

# SELF TEST

# The spares within reach of the middle of a real final layout are removed
# from a copy, which must then fail on coverage.
SPARES_SELFTEST_LEVEL ?= bse_tile
SPARES_SELFTEST_REACH = $(if $(filter bse_top,$(SPARES_SELFTEST_LEVEL)),40,25)

check-spares-selftest:
	@mkdir -p $(SPARES_DIR)
	python3 $(SPARES_CASES)/cut_region.py $(BUILD)/$(SPARES_SELFTEST_LEVEL)/6_final.def \
	  $(SPARES_DIR)/$(SPARES_SELFTEST_LEVEL)_cut.def --reach $(SPARES_SELFTEST_REACH)
	$(call spares_bad,$(SPARES_SELFTEST_LEVEL)_cut,$(SPARES_CHECK) $(SPARES_DIR)/$(SPARES_SELFTEST_LEVEL)_cut.def $(addprefix --lef ,$(spare_lefs)),^FAIL coverage: )
	@echo "SPARES SELFTEST PASS: the cut layout failed"
