# RESET CHECKS AND MUTANT PROOFS

RESET_BYPASS_DIR ?= $(BUILD)/reset_bypass
RESET_LOSS_DIR ?= $(BUILD)/reset_loss

# A fault tree holds rtl/ and models/ as they stand with the named files
# replaced by the faulty copies.
define fault_tree
rm -rf $(1) && mkdir -p $(1) && cp -r rtl models $(1)/ && cp $(2) $(1)/rtl/
endef

.PHONY: reset-bypass-sim reset-bypass-selftest reset-loss-check reset-loss-selftest

reset-bypass-sim:
	RESET_BYPASS_DIR=$(RESET_BYPASS_DIR)/design tests/reset_bypass/run.sh

reset-loss-check:
	RESET_LOSS_DIR=$(RESET_LOSS_DIR)/design tests/reset_loss/run.sh

# SELF TESTS

# The synchronizer copy ignores test_mode. The test-mode steps must then fail
# and the functional steps still pass. The slave copy lets the reset cut the
# second ERROR cycle. The second ERROR cycle's check must then fail, and every
# synchronizer check still pass.
reset-bypass-selftest:
	$(call fault_tree,$(RESET_BYPASS_DIR)/cut_bypass,tests/cases/reset_bypass/bse_reset_sync.sv)
	$(call fault_tree,$(RESET_BYPASS_DIR)/cut_second,tests/cases/reset_bypass/cut_second/bse_ahb_slave.sv)
	@failed=0; \
	status=0; RESET_BYPASS_DIR=$(RESET_BYPASS_DIR)/cut_bypass/work tests/reset_bypass/run.sh $(RESET_BYPASS_DIR)/cut_bypass \
	  > $(RESET_BYPASS_DIR)/cut_bypass.log 2>&1 || status=$$?; \
	cat $(RESET_BYPASS_DIR)/cut_bypass.log; \
	if [ $$status -ne 0 ] && grep -q '^RESET BYPASS FAIL$$' $(RESET_BYPASS_DIR)/cut_bypass.log \
	  && grep -q 'test-mode core assertion, clocks stopped: u_core_reset_sync is 1, its pin is 0' $(RESET_BYPASS_DIR)/cut_bypass.log \
	  && ! grep -q 'functional' $(RESET_BYPASS_DIR)/cut_bypass.log; then \
	  echo "RESET BYPASS SELFTEST: the cut bypass failed in test mode alone, exit $$status"; \
	else \
	  echo "RESET BYPASS SELFTEST: the cut bypass gave exit $$status, test-mode failures alone were wanted"; failed=1; \
	fi; \
	status=0; RESET_BYPASS_DIR=$(RESET_BYPASS_DIR)/cut_second/work tests/reset_bypass/run.sh $(RESET_BYPASS_DIR)/cut_second \
	  > $(RESET_BYPASS_DIR)/cut_second.log 2>&1 || status=$$?; \
	cat $(RESET_BYPASS_DIR)/cut_second.log; \
	if [ $$status -ne 0 ] && grep -q '^RESET BYPASS FAIL$$' $(RESET_BYPASS_DIR)/cut_second.log \
	  && grep -q 'in a second ERROR cycle, clocks stopped: ahb_hresp 0 ahb_hreadyout 0, the second ERROR cycle (1 1) expected' $(RESET_BYPASS_DIR)/cut_second.log \
	  && ! grep -q 'its pin is\|functional' $(RESET_BYPASS_DIR)/cut_second.log; then \
	  echo "RESET BYPASS SELFTEST: the cut second cycle failed its own check alone, exit $$status"; \
	else \
	  echo "RESET BYPASS SELFTEST: the cut second cycle gave exit $$status, a failed second-cycle check alone was wanted"; failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "RESET BYPASS SELFTEST PASS"; else echo "RESET BYPASS SELFTEST FAIL"; exit 1; fi

# Each copy loses one reset: the AHB slave's response state, the clearing of
# its second ERROR cycle, then the curve partition's ready flag. Each proof
# must fail on its own copy alone.
reset-loss-selftest:
	$(call fault_tree,$(RESET_LOSS_DIR)/lost_state,tests/cases/reset_loss/bse_ahb_slave.sv)
	$(call fault_tree,$(RESET_LOSS_DIR)/lost_second,tests/cases/reset_loss/lost_second/bse_ahb_slave.sv)
	$(call fault_tree,$(RESET_LOSS_DIR)/lost_ready,tests/cases/reset_loss/bse_curve.sv)
	@failed=0; \
	for fault in lost_state:ahb lost_second:ahb lost_ready:curve; do \
	  tree=$${fault%%:*}; task=$${fault##*:}; status=0; \
	  RESET_LOSS_DIR=$(RESET_LOSS_DIR)/$$tree/work tests/reset_loss/run.sh $(RESET_LOSS_DIR)/$$tree \
	    > $(RESET_LOSS_DIR)/$$tree.log 2>&1 || status=$$?; \
	  cat $(RESET_LOSS_DIR)/$$tree.log; \
	  if [ $$status -ne 0 ] && grep -q "^reset_loss_$$task: FAIL" $(RESET_LOSS_DIR)/$$tree.log \
	    && [ "$$(grep -c '^reset_loss_[a-z]*: FAIL' $(RESET_LOSS_DIR)/$$tree.log)" = 1 ]; then \
	    echo "RESET LOSS SELFTEST: $$tree failed the $$task proof alone, exit $$status"; \
	  else \
	    echo "RESET LOSS SELFTEST: $$tree gave exit $$status, a failed $$task proof alone was wanted"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET LOSS SELFTEST PASS"; else echo "RESET LOSS SELFTEST FAIL"; exit 1; fi

# MUTANT PROOFS

# Each listed survivor of the mutant check is set against the design in a
# miter. The tile's miter for seed2_110 is not listed: check-internal catches
# that mutant, and its proof has not been decided.
MUTANT_PROOF_DIR ?= $(BUILD)/mutant_proofs

.PHONY: mutant-proofs
mutant-proofs:
	MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR) tests/mutants/run.sh
