# PORT-BUDGET REFERENCE

# The SDC picks the register that every port budget counts from when it is
# read. check-reference makes the finish stage's choice again from the routed
# database and its SPEF, read before the SDC as the stage reads them (at the
# top, also each setup ECO step's choice from the wires it starts from), and
# holds that register's clock to the one that sign-off chooses on the final
# wires. It also shows the choice on the same database with the SDC read
# first, which the cases must see fail at the tile.
REFERENCE_DIR ?= $(BUILD)/reference
REFERENCE_LIMIT_PS ?= 1.0
REFERENCE_LEVELS ?= $(LEVELS)
REFERENCE := openroad -no_init -exit -threads 2 scripts/check_reference.tcl

reference_choose = $(call run_env,$(1)) TASK=choose DB=$(BUILD)/$(1)/6_3_route.odb
reference_choose_db = $(call run_env,$(1)) TASK=choose DB=$(BUILD)/$(1)/$(2).odb
# The top's setup ECO chooses again in each of its steps, on the wires that
# the step starts from.
reference_top_stages := finish:6_3_route eco_place:6_5_markers eco_unbuffer:6_6_place eco_final:6_7_unbuffer
reference_compare = $(call run_env,$(1)) TASK=compare LIMIT_PS=$(REFERENCE_LIMIT_PS)

.PHONY: check-reference check-reference-cases

check-reference:
	@mkdir -p $(REFERENCE_DIR); failed=""; \
	for level in $(REFERENCE_LEVELS); do \
	  choices=""; \
	  for stage in $$(if [ $$level = bse_top ]; then echo "$(reference_top_stages)"; else echo finish:6_3_route; fi); do \
	    name=$${stage%%:*}; db=$${stage#*:}; \
	    $(call reference_choose_db,$$level,$$db) SPEF=$(BUILD)/$$level/$$db.spef OUT=$(REFERENCE_DIR)/$$level.$$name \
	      $(REFERENCE) > $(REFERENCE_DIR)/$$level.$$name.log 2>&1 || { tail -5 $(REFERENCE_DIR)/$$level.$$name.log; failed="$$failed $$level"; continue 2; }; \
	    choices="$$choices $$name $(REFERENCE_DIR)/$$level.$$name"; \
	  done; \
	  $(call reference_choose,$$level) SPEF= OUT=$(REFERENCE_DIR)/$$level.sdc_first \
	    $(REFERENCE) > $(REFERENCE_DIR)/$$level.sdc_first.log 2>&1 || { tail -5 $(REFERENCE_DIR)/$$level.sdc_first.log; failed="$$failed $$level"; continue; }; \
	  $(call reference_compare,$$level) CHOICES="$$choices" \
	    $(REFERENCE) > $(REFERENCE_DIR)/$$level.log 2>&1 || failed="$$failed $$level"; \
	  grep -E "^(PASS|FAIL|REFERENCE|sign-off)" $(REFERENCE_DIR)/$$level.log || tail -5 $(REFERENCE_DIR)/$$level.log; \
	  echo "SDC read first: $$(tr '\n' ' ' < $(REFERENCE_DIR)/$$level.sdc_first)"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK REFERENCE FAIL:$$failed"; exit 1; fi; \
	echo "CHECK REFERENCE PASS"

# Each case must fail with its line. The tile's choice with the SDC read
# first comes 2.7 ps early at SS on the frozen tile (run 44).
define reference_case
	@status=0; $(call reference_compare,$(1)) CHOICES="$(2) $(3)" $(REFERENCE) > $(REFERENCE_DIR)/case_$(2).log 2>&1 || status=$$?; \
	grep -E "^FAIL" $(REFERENCE_DIR)/case_$(2).log || true; \
	if [ $$status -ne 0 ] && grep -q -E '$(4)' $(REFERENCE_DIR)/case_$(2).log; then \
	  echo "CASE PASS $(2): the check failed, exit $$status"; \
	else \
	  echo "CASE FAIL $(2): exit $$status, a failure with '$(4)' was wanted"; exit 1; \
	fi
endef

check-reference-cases: check-reference
	$(call reference_case,bse_tile,sdc_first,$(REFERENCE_DIR)/bse_tile.sdc_first,^FAIL sdc_first +core_clk)
	$(call reference_case,bse_tile,missing_pin,tests/cases/reference/missing_pin.txt,^FAIL missing_pin: .* is not in the final netlist)
	$(call reference_case,bse_tile,unparsed,tests/cases/reference/unparsed.txt,^FAIL unparsed: unparsed line)
