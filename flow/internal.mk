# INTERNAL RULES

# Two rules of the specification that no port shows: each tile's pipe clock
# stops after its last issue, and the fabric side loads DONE no later than it
# sees busy fall. Probes bound into the top's bench watch both.
INTERNAL_DIR ?= $(BUILD)/internal
INTERNAL_JOBS ?= 3

.PHONY: check-internal internal-selftest

check-internal:
	python3 scripts/check_internal.py --work $(INTERNAL_DIR)/design --jobs $(INTERNAL_JOBS)

# SELF TEST

# Each copy carries one survivor of the mutant check and must fail its own
# rule alone. Mutant 110 keeps the pipe clock of every tile running, and
# mutant 106 drops running two core cycles sooner after the DONE snapshot.
internal-selftest:
	@failed=0; \
	for fault in seed2_110:pipe_gate seed1_106:done_order; do \
	  mutant=$${fault%%:*}; rule=$${fault##*:}; tree=$(INTERNAL_DIR)/$$mutant/tree; status=0; \
	  rm -rf $$tree && mkdir -p $$tree && cp -r rtl models $$tree/; \
	  patch -s -p1 -d $$tree < tests/cases/mutants/$$mutant.patch; \
	  python3 scripts/check_internal.py --root $$tree --work $(INTERNAL_DIR)/$$mutant --jobs $(INTERNAL_JOBS) \
	    > $(INTERNAL_DIR)/$$mutant.log 2>&1 || status=$$?; \
	  cat $(INTERNAL_DIR)/$$mutant.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL $$rule " $(INTERNAL_DIR)/$$mutant.log \
	    && ! grep "^FAIL " $(INTERNAL_DIR)/$$mutant.log | grep -v -q "^FAIL $$rule "; then \
	    echo "INTERNAL SELFTEST: $$mutant failed the $$rule rule alone, exit $$status"; \
	  else \
	    echo "INTERNAL SELFTEST: $$mutant gave exit $$status, a failed $$rule rule alone was wanted"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "INTERNAL SELFTEST PASS"; else echo "INTERNAL SELFTEST FAIL"; exit 1; fi
