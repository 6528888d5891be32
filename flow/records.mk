# CELL COUNTS

# Placed standard cells of each level's final database, and of the whole
# engine with every partition counted once for each of its instances in the
# top. The databases are read as they stand and nothing is built.
CELL_COUNTS ?= runs/cell_counts.csv
CELL_COUNT := openroad -python -no_splash -exit -threads 1 scripts/cell_counts.py
cell_count_levels = $(foreach level,$(LEVELS),--level $(level) $(BUILD)/$(level)/6_final.odb)

.PHONY: cell-counts cell-counts-cases

cell-counts:
	$(CELL_COUNT) $(cell_count_levels) --out $(CELL_COUNTS)

# Each case must fail and write nothing. Later options override the ones in
# cell_count_levels.
CELL_COUNTS_CASES_OUT ?= $(BUILD)/cell_counts_cases

cell-counts-cases:
	rm -rf $(CELL_COUNTS_CASES_OUT)
	mkdir -p $(CELL_COUNTS_CASES_OUT)
	@echo "case missing_top: no final database for the top"
	! $(CELL_COUNT) $(cell_count_levels) --level bse_top $(CELL_COUNTS_CASES_OUT)/missing.odb \
	  --out $(CELL_COUNTS_CASES_OUT)/missing_top.csv > $(CELL_COUNTS_CASES_OUT)/missing_top.log 2>&1
	grep "^CELL COUNTS FAIL: bse_top: .*missing.odb is missing" $(CELL_COUNTS_CASES_OUT)/missing_top.log
	test ! -e $(CELL_COUNTS_CASES_OUT)/missing_top.csv
	@echo "case tile_as_top: the tile's database given for the top"
	! $(CELL_COUNT) $(cell_count_levels) --level bse_top $(BUILD)/bse_tile/6_final.odb \
	  --out $(CELL_COUNTS_CASES_OUT)/tile_as_top.csv > $(CELL_COUNTS_CASES_OUT)/tile_as_top.log 2>&1
	grep "^CELL COUNTS FAIL: bse_top: .* holds block bse_tile" $(CELL_COUNTS_CASES_OUT)/tile_as_top.log
	test ! -e $(CELL_COUNTS_CASES_OUT)/tile_as_top.csv
	@echo "every case failed as it should"
