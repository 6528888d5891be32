# CI

# The partitions are tested where they stand in the top's bench, so the top's
# mutants and coverage take in every module of the design. Coverage runs from
# RTL freeze on.
.PHONY: ci
ci:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/$$level.function; \
	done
	signoff run signoff/bse_top.toml --only mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/bse_top.mutants_coverage
	python3 -m model.test_model
	$(MAKE) xcheck check-frozen-cases
	$(MAKE) reset-bypass-sim reset-loss-check check-internal check-spares-cases liberty-vs-flat-cases
	$(MAKE) ci-global-place bse_curve-synth bse_top-synth
	signoff run signoff/bse_tile.toml --early $(BUILD)/bse_tile/4_global_place.odb -j $(THREADS)
	signoff run signoff/bse_curve.toml --early $(BUILD)/bse_curve/1_synth.v -j $(THREADS)
	signoff run signoff/bse_top.toml --early $(BUILD)/bse_top/1_synth.v -j $(THREADS)
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/bse_tile/4_global_place.odb --stage global_place
