# FLAT TIMING

# Every level's final netlist and extracted SPEF, the partitions read into
# their instances. The top's SPEF can be an estimate while it is not routed
# (TOP_PARASITICS=estimated), which the results then name.
FLAT_DIR ?= $(BUILD)/flat
FLAT_RUNS ?= runs/flat_timing_final
FLAT_BEFORE ?= runs/flat_timing
FLAT_COMPARE ?= runs/flat_timing_compare.rst
FLAT_THREADS ?= 3
FLAT_BASELINE ?= 0
TOP_PARASITICS ?= extracted
TOP_NETLIST ?= $(BUILD)/bse_top/6_final.v
TOP_SPEF ?= $(BUILD)/bse_top/6_final.spef
TILE_NETLIST ?= $(BUILD)/bse_tile/6_final.v
TILE_SPEF ?= $(BUILD)/bse_tile/6_final.spef
CURVE_NETLIST ?= $(BUILD)/bse_curve/6_final.v
CURVE_SPEF ?= $(BUILD)/bse_curve/6_final.spef

flat_env = TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TOP_PARASITICS=$(TOP_PARASITICS) \
  TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) \
  CURVE_NETLIST=$(CURVE_NETLIST) CURVE_SPEF=$(CURVE_SPEF) FLAT_OUT=$(FLAT_DIR)

# All four sessions run even when one fails, so that one make shows every
# failure. The report then reads what they left and judges the slack. Each
# session's run time goes to the report's log in FLAT_DIR and not into
# FLAT_RUNS, so that the committed tables are the same from run to run. The
# comparison with the results before the budget revision is written whenever
# the report wrote its tables, which it also does on negative slack with
# FLAT_BASELINE=1, and the report's verdict still decides the target.
.PHONY: flat-timing
flat-timing:
	@if [ "$$(realpath -m $(FLAT_RUNS))" = "$$(realpath -m $(FLAT_BEFORE))" ]; then \
	  echo "FLAT TIMING FAIL: $(FLAT_RUNS) holds the results before the revision and is not written again"; exit 1; \
	fi
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    if $(flat_env) SDC_MODE=$$mode CORNER=$$corner \
	        sta -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$log 2>&1; then \
	      tail -1 $$log; \
	    else \
	      grep "FLAT TIMING FAIL" $$log || tail -5 $$log; \
	      failed="$$failed $${mode}_$$corner"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL: sessions$$failed did not finish, logs in $(FLAT_DIR)"; exit 1; fi
	status=0; \
	python3 scripts/flat_timing_report.py $(FLAT_DIR) $(FLAT_RUNS) $(if $(filter 1,$(FLAT_BASELINE)),--baseline) \
	  | tee $(FLAT_DIR)/report.log || status=$$?; \
	if grep -q "^written to" $(FLAT_DIR)/report.log; then \
	  python3 scripts/flat_timing_compare.py $(FLAT_BEFORE) $(FLAT_RUNS) $(FLAT_COMPARE) || status=1; \
	fi; \
	exit $$status

# Each case must fail. A case that passes fails this target.
FLAT_CASES := tests/cases/flat_timing
FLAT_CASES_OUT ?= $(BUILD)/flat_cases

.PHONY: flat-timing-cases
flat-timing-cases:
	rm -rf $(FLAT_CASES_OUT)
	mkdir -p $(FLAT_CASES_OUT)
	@echo "case missing_tile: a top netlist without u_tile3"
	! $(flat_env) TOP_NETLIST=$(FLAT_CASES)/missing_tile.v TOP_PARASITICS=ideal \
	  TILE_NETLIST=$(FLAT_CASES)/empty.v CURVE_NETLIST=$(FLAT_CASES)/empty.v \
	  TILE_SPEF=$(FLAT_CASES)/empty.spef CURVE_SPEF=$(FLAT_CASES)/empty.spef FLAT_OUT=$(FLAT_CASES_OUT) \
	  SDC_MODE=func CORNER=slow sta -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	  > $(FLAT_CASES_OUT)/missing_tile.log 2>&1
	grep "FLAT TIMING FAIL" $(FLAT_CASES_OUT)/missing_tile.log
	@echo "case missing_spef: a top SPEF that does not exist"
	! $(flat_env) TOP_SPEF=$(FLAT_CASES)/missing.spef FLAT_OUT=$(FLAT_CASES_OUT) \
	  SDC_MODE=func CORNER=slow sta -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	  > $(FLAT_CASES_OUT)/missing_spef.log 2>&1
	grep "FLAT TIMING FAIL" $(FLAT_CASES_OUT)/missing_spef.log
	@echo "case negative: a hold miss in the fast shift session"
	! python3 scripts/flat_timing_report.py $(FLAT_CASES)/negative $(FLAT_CASES_OUT)/negative_out
	test ! -e $(FLAT_CASES_OUT)/negative_out
	@echo "case no_hold_section: a session report without its hold paths"
	! python3 scripts/flat_timing_report.py $(FLAT_CASES)/no_hold_section $(FLAT_CASES_OUT)/no_hold_out --baseline
	test ! -e $(FLAT_CASES_OUT)/no_hold_out
	@echo "case compare_missing: results without clocks.csv"
	! python3 scripts/flat_timing_compare.py $(FLAT_BEFORE) $(FLAT_CASES)/compare_missing $(FLAT_CASES_OUT)/compare_missing.rst \
	  > $(FLAT_CASES_OUT)/compare_missing.log
	grep "FLAT TIMING COMPARE FAIL: .*clocks.csv is missing" $(FLAT_CASES_OUT)/compare_missing.log
	test ! -e $(FLAT_CASES_OUT)/compare_missing.rst
	@echo "case compare_unparsed: a bus line with a space for its last comma"
	! python3 scripts/flat_timing_compare.py $(FLAT_BEFORE) $(FLAT_CASES)/compare_unparsed $(FLAT_CASES_OUT)/compare_unparsed.rst \
	  > $(FLAT_CASES_OUT)/compare_unparsed.log
	grep "FLAT TIMING COMPARE FAIL: .*buses.csv line 4" $(FLAT_CASES_OUT)/compare_unparsed.log
	test ! -e $(FLAT_CASES_OUT)/compare_unparsed.rst
	@echo "every case failed as it should"

# LIBERTY AGAINST FLAT TIMING

# One port of each port group at every partition instance, timed flat and on
# the partitions' Liberty as the top's sign-off reads them, and each port
# group of bse_top against its own Liberty. Functional mode, SS for setup and
# clock to output, FF for hold. Not compared: scan_en and test_mode, constant
# in functional mode, the tiles' tile_id, tied at the top, and the top's two
# resets, which have a max_delay bound and no clocked budget.
TILE_COMPARED := bc_valid bc_kind[0] bc_tile[0] bc_addr[0] bc_data[0] rt_credit core_rst_n scan_in[0] \
  rt_valid rt_last rt_data[0] scan_out[0]
CURVE_COMPARED := cmd_valid cmd_op[0] cfg_first[0] cfg_count[0] cfg_tcount[0] cfg_ld_target[0] cfg_ld_tile[0] \
  cfg_ld_addr[0] cfg_ld_beats[0] ld_valid ld_data[0] res_ready rt0_valid rt0_last rt0_data[0] rt1_valid rt1_last \
  rt1_data[0] rt2_valid rt2_last rt2_data[0] rt3_valid rt3_last rt3_data[0] core_rst_n scan_in[0] bc_valid \
  bc_kind[0] bc_tile[0] bc_addr[0] bc_data[0] ld_ready res_valid res_last res_data[0] rt0_credit rt1_credit \
  rt2_credit rt3_credit sts_ready sts_running sts_loading sts_aborting sts_done[0] sts_errors[0] scan_out[0]
TOP_COMPARED := ld_valid ld_data[0] ld_ready res_valid res_last res_data[0] res_ready ahb_hsel ahb_haddr[2] \
  ahb_htrans[1] ahb_hwrite ahb_hsize[0] ahb_hwdata[0] ahb_hready ahb_hreadyout ahb_hrdata[0] ahb_hresp \
  scan_in[0] scan_in[4] scan_out[0] scan_out[4]
COMPARED_PINS := $(foreach inst,u_tile0 u_tile1 u_tile2 u_tile3,$(addprefix $(inst)/,$(TILE_COMPARED))) \
  $(addprefix u_curve/,$(CURVE_COMPARED))
PARTITION_INSTANCES := u_tile0 u_tile1 u_tile2 u_tile3 u_curve
COMPARE_DIR ?= $(BUILD)/liberty_vs_flat
PARTITION_VIEWS ?= views
TOP_VIEWS ?= $(BUILD)/bse_top/views
LIBERTY_VS_FLAT ?= runs/liberty_vs_flat.csv
# set_load on every output of constraints/bse_top.sdc, fF
TOP_LOAD_FF := 10

compare_libs = $(foreach corner,slow fast,$(PARTITION_VIEWS)/bse_tile/bse_tile_$(corner).lib \
  $(PARTITION_VIEWS)/bse_curve/bse_curve_$(corner).lib)

# All four sessions run even when one fails, so that one make shows every
# failure.
.PHONY: liberty-vs-flat
liberty-vs-flat:
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)
	failed=""; \
	for view in flat liberty; do \
	  for corner in slow fast; do \
	    log=$(COMPARE_DIR)/$${view}_$$corner.log; \
	    if $(flat_env) VIEW=$$view CORNER=$$corner PARTITION_PORTS="$(COMPARED_PINS)" TOP_PORTS="$(TOP_COMPARED)" \
	        TILE_LIBERTY=$(PARTITION_VIEWS)/bse_tile/bse_tile_$$corner.lib \
	        CURVE_LIBERTY=$(PARTITION_VIEWS)/bse_curve/bse_curve_$$corner.lib COMPARE_OUT=$(COMPARE_DIR) \
	        sta -no_init -exit -threads $(FLAT_THREADS) scripts/liberty_vs_flat.tcl > $$log 2>&1; then \
	      tail -1 $$log; \
	    else \
	      grep "LIBERTY VS FLAT FAIL" $$log || tail -5 $$log; \
	      failed="$$failed $${view}_$$corner"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "LIBERTY VS FLAT FAIL: sessions$$failed did not finish, logs in $(COMPARE_DIR)"; exit 1; fi
	python3 scripts/liberty_vs_flat.py --reports $(COMPARE_DIR) --partition-ports "$(COMPARED_PINS)" --partitions "$(PARTITION_INSTANCES)" \
	  --top-ports "$(TOP_COMPARED)" --partition-liberty $(compare_libs) --top-slow $(TOP_VIEWS)/bse_top_slow.lib \
	  --top-fast $(TOP_VIEWS)/bse_top_fast.lib --top-load $(TOP_LOAD_FF) --sdc constraints/bse_top.sdc --out $(LIBERTY_VS_FLAT)

# The first case must pass and every other must fail.
COMPARE_CASES := tests/cases/liberty_vs_flat
COMPARE_CASES_OUT ?= $(BUILD)/liberty_vs_flat_cases
case_compare = python3 scripts/liberty_vs_flat.py --partition-ports u_tile1/rt_credit --partitions "u_tile1 u_curve" --top-ports ld_valid \
  --partition-liberty $(COMPARE_CASES)/pass/top_slow.lib --top-slow $(COMPARE_CASES)/pass/top_slow.lib \
  --top-load $(TOP_LOAD_FF) --sdc constraints/bse_top.sdc

.PHONY: liberty-vs-flat-cases
liberty-vs-flat-cases:
	rm -rf $(COMPARE_CASES_OUT)
	mkdir -p $(COMPARE_CASES_OUT)
	@echo "case pass: both views agree at every arc"
	$(case_compare) --reports $(COMPARE_CASES)/pass --top-fast $(COMPARE_CASES)/pass/top_fast.lib \
	  --out $(COMPARE_CASES_OUT)/pass.csv > $(COMPARE_CASES_OUT)/pass.log 2>&1
	grep -q "^LIBERTY VS FLAT PASS: 8 arcs" $(COMPARE_CASES_OUT)/pass.log
	@echo "case direct: the same paths with u_tile1's input driven straight from u_curve, whose loaded output wire adds 17.8 ps to the flat net"
	$(case_compare) --reports $(COMPARE_CASES)/direct --top-fast $(COMPARE_CASES)/pass/top_fast.lib \
	  --out $(COMPARE_CASES_OUT)/direct.csv > $(COMPARE_CASES_OUT)/direct.log 2>&1
	grep -q "^LIBERTY VS FLAT PASS: 8 arcs" $(COMPARE_CASES_OUT)/direct.log
	@echo "case optimistic: a setup arc 10 ps better in the Liberty than flat"
	! $(case_compare) --reports $(COMPARE_CASES)/optimistic --top-fast $(COMPARE_CASES)/pass/top_fast.lib \
	  --out $(COMPARE_CASES_OUT)/optimistic.csv > $(COMPARE_CASES_OUT)/optimistic.log 2>&1
	cat $(COMPARE_CASES_OUT)/optimistic.log
	grep -q "^LIBERTY VS FLAT FAIL: u_tile1/rt_credit setup rise at the slow corner flatters flat timing by 10.0 ps" \
	  $(COMPARE_CASES_OUT)/optimistic.log
	@echo "case no_hold_arc: a top Liberty whose ld_valid has a setup arc only"
	! $(case_compare) --reports $(COMPARE_CASES)/pass --top-fast $(COMPARE_CASES)/no_hold_arc.lib \
	  --out $(COMPARE_CASES_OUT)/no_hold_arc.csv > $(COMPARE_CASES_OUT)/no_hold_arc.log 2>&1
	cat $(COMPARE_CASES_OUT)/no_hold_arc.log
	grep -q "^LIBERTY VS FLAT FAIL: ld_valid has 0 hold_rising arcs from core_clk" $(COMPARE_CASES_OUT)/no_hold_arc.log
	test ! -e $(COMPARE_CASES_OUT)/no_hold_arc.csv
	@echo "case unread_line: a path report with a line that the script does not know"
	! $(case_compare) --reports $(COMPARE_CASES)/unread_line --top-fast $(COMPARE_CASES)/pass/top_fast.lib \
	  --out $(COMPARE_CASES_OUT)/unread_line.csv > $(COMPARE_CASES_OUT)/unread_line.log 2>&1
	cat $(COMPARE_CASES_OUT)/unread_line.log
	grep -q "^LIBERTY VS FLAT FAIL: .*rt_credit rise: cannot read the line" $(COMPARE_CASES_OUT)/unread_line.log
	test ! -e $(COMPARE_CASES_OUT)/unread_line.csv
	@echo "case missing_section: a Liberty view report without one arc"
	! $(case_compare) --reports $(COMPARE_CASES)/missing_section --top-fast $(COMPARE_CASES)/pass/top_fast.lib \
	  --out $(COMPARE_CASES_OUT)/missing_section.csv > $(COMPARE_CASES_OUT)/missing_section.log 2>&1
	cat $(COMPARE_CASES_OUT)/missing_section.log
	grep -q "^LIBERTY VS FLAT FAIL: u_tile1/rt_credit fall .* is missing from the liberty report" \
	  $(COMPARE_CASES_OUT)/missing_section.log
	test ! -e $(COMPARE_CASES_OUT)/missing_section.csv
	@echo "case missing_liberty: a top fast Liberty that does not exist"
	! $(case_compare) --reports $(COMPARE_CASES)/pass --top-fast $(COMPARE_CASES)/missing.lib \
	  --out $(COMPARE_CASES_OUT)/missing_liberty.csv > $(COMPARE_CASES_OUT)/missing_liberty.log 2>&1
	grep -q "^LIBERTY VS FLAT FAIL: cannot read .*missing.lib" $(COMPARE_CASES_OUT)/missing_liberty.log
	@echo "case missing_spef: a session whose top SPEF does not exist"
	! TOP_NETLIST=$(FLAT_CASES)/empty.v TOP_SPEF=$(COMPARE_CASES)/missing.spef TILE_NETLIST=$(FLAT_CASES)/empty.v \
	  TILE_SPEF=$(FLAT_CASES)/empty.spef CURVE_NETLIST=$(FLAT_CASES)/empty.v CURVE_SPEF=$(FLAT_CASES)/empty.spef \
	  VIEW=flat CORNER=slow PARTITION_PORTS=u_tile1/rt_credit TOP_PORTS=ld_valid COMPARE_OUT=$(COMPARE_CASES_OUT)/missing_spef \
	  sta -no_init -exit scripts/liberty_vs_flat.tcl > $(COMPARE_CASES_OUT)/missing_spef.log 2>&1
	grep "LIBERTY VS FLAT FAIL: cannot read .*missing.spef" $(COMPARE_CASES_OUT)/missing_spef.log
	@echo "every case failed as it should, and the passing case passed"
