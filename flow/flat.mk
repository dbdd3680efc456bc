# Flat timing across both levels, from the sign-off runs' final netlists and
# parasitics, for each mode at the slow and the fast corner

FLAT_TOP_RUN ?= build/signoff/str_top
FLAT_PARTITION_RUN ?= build/signoff/str_partition
FLAT_REPORT_DIR ?= build/flat
FLAT_CASES := func/slow_1p08V_125C func/fast_1p32V_m40C shift/slow_1p08V_125C shift/fast_1p32V_m40C

flat-timing:
	@mkdir -p $(FLAT_REPORT_DIR)
	@status=0; \
	for case in $(FLAT_CASES); do \
	  mode=$${case%%/*}; corner=$${case##*/}; log=$(FLAT_REPORT_DIR)/$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_RUN=$(FLAT_TOP_RUN) $(if $(FLAT_FUNC_SDC),FLAT_FUNC_SDC=$(FLAT_FUNC_SDC)) \
	    FLAT_PARTITION_RUN=$(FLAT_PARTITION_RUN) FLAT_REPORT_DIR=$(FLAT_REPORT_DIR) \
	    $(PNR_RUN) flow/flat/timing.tcl > $$log 2>&1 || status=1; \
	  grep -h "^flat_timing" $$log || { echo "flat_timing: no result for $$case, see $$log"; status=1; }; \
	done; \
	exit $$status

# The check must fail on a clock cut to half its period (setup), and on a
# partition whose clock arrives late (the clock offset). Each fault is named
# with the miss that it must show, as fault:miss.
FLAT_FAULTS := flat_half_period:setup flat_partition_slow:clock_offset

flat-timing-fault:
	@status=0; \
	for entry in $(FLAT_FAULTS); do \
	  fault=$${entry%%:*}; miss=$${entry##*:}; miss=$${miss//_/ }; \
	  log=build/flat_fault_$$fault.log; \
	  if $(MAKE) --no-print-directory flat-timing FLAT_REPORT_DIR=build/flat_fault/$$fault \
	      FLAT_EXTRA=$(CURDIR)/tests/cases/$$fault.tcl > $$log 2>&1; then \
	    echo "flat_timing: $$fault passed, the check is broken"; status=1; \
	  elif ! grep -q "^flat_timing: FAIL.*$$miss" $$log; then \
	    echo "flat_timing: $$fault failed without a $$miss miss, see $$log"; status=1; \
	  else \
	    echo "flat_timing: $$fault fails on $$miss, as it must"; \
	  fi; \
	done; \
	exit $$status

.PHONY: flat-timing flat-timing-fault

# Clock insertion delay and skew of each group of sinks, flat across both
# levels: the top's registers on each clock, each partition's registers and
# SRAMs, and each bank. One session a corner, tables in CLOCK_TREE_DIR.
CLOCK_TREE_DIR ?= build/clock_tree
CLOCK_TREE_CORNERS := slow_1p08V_125C fast_1p32V_m40C

clock-tree-report:
	@mkdir -p $(CLOCK_TREE_DIR)
	@status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  log=$(CLOCK_TREE_DIR)/$$corner.log; rm -f $(CLOCK_TREE_DIR)/$$corner.csv; \
	  FLAT_CORNER=$$corner FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_PARTITION_RUN=$(FLAT_PARTITION_RUN) \
	    CLOCK_TREE_DIR=$(CLOCK_TREE_DIR) $(if $(CLOCK_TREE_EXTRA),CLOCK_TREE_EXTRA=$(CLOCK_TREE_EXTRA)) \
	    $(PNR_RUN) flow/flat/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -hE "^(clock_tree|Error)" $$log; \
	  test -s $(CLOCK_TREE_DIR)/$$corner.csv || { echo "clock_tree: no table for $$corner, see $$log"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock_tree: FAIL"; exit 1; fi; \
	head -n 1 $(CLOCK_TREE_DIR)/$(firstword $(CLOCK_TREE_CORNERS)).csv > $(CLOCK_TREE_DIR)/clock_tree.csv; \
	for corner in $(CLOCK_TREE_CORNERS); do tail -n +2 $(CLOCK_TREE_DIR)/$$corner.csv >> $(CLOCK_TREE_DIR)/clock_tree.csv; done; \
	echo "clock_tree: PASS, table in $(CLOCK_TREE_DIR)/clock_tree.csv"

# The report must fail on a run whose fast corner has no parasitics, and on
# a bank whose clock pins are cut off the tree.
CLOCK_TREE_FAULT_DIR := build/clock_tree_fault
CLOCK_TREE_NO_SPEF := $(CLOCK_TREE_FAULT_DIR)/top_run_without_fast_spef

clock-tree-report-fault:
	@rm -rf $(CLOCK_TREE_FAULT_DIR)
	@mkdir -p $(CLOCK_TREE_NO_SPEF)/layout $(CLOCK_TREE_NO_SPEF)/parasitics
	@ln -s $(abspath $(FLAT_TOP_RUN))/layout/final.v $(CLOCK_TREE_NO_SPEF)/layout/final.v
	@ln -s $(abspath $(FLAT_TOP_RUN))/parasitics/slow_1p08V_125C.spef $(CLOCK_TREE_NO_SPEF)/parasitics/slow_1p08V_125C.spef
	@status=0; \
	log=$(CLOCK_TREE_FAULT_DIR)/no_spef.log; \
	if $(MAKE) --no-print-directory clock-tree-report FLAT_TOP_RUN=$(CLOCK_TREE_NO_SPEF) \
	    CLOCK_TREE_DIR=$(CLOCK_TREE_FAULT_DIR)/no_spef > $$log 2>&1; then \
	  echo "clock_tree: a run without fast parasitics passed, the check is broken"; status=1; \
	elif ! grep -q "fast_1p32V_m40C can't be read" $$log; then \
	  echo "clock_tree: a run without fast parasitics failed for another reason, see $$log"; status=1; \
	else \
	  echo "clock_tree: a run without fast parasitics fails, as it must"; \
	fi; \
	log=$(CLOCK_TREE_FAULT_DIR)/bank_unclocked.log; \
	if $(MAKE) --no-print-directory clock-tree-report CLOCK_TREE_EXTRA=$(CURDIR)/tests/cases/clock_tree_bank_unclocked.tcl \
	    CLOCK_TREE_DIR=$(CLOCK_TREE_FAULT_DIR)/bank_unclocked > $$log 2>&1; then \
	  echo "clock_tree: an unclocked bank passed, the check is broken"; status=1; \
	elif ! grep -q "no sinks in group clk bank5" $$log; then \
	  echo "clock_tree: an unclocked bank failed for another reason, see $$log"; status=1; \
	else \
	  echo "clock_tree: an unclocked bank fails, as it must"; \
	fi; \
	exit $$status

.PHONY: clock-tree-report clock-tree-report-fault
