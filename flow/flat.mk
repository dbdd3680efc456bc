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
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_RUN=$(FLAT_TOP_RUN) \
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
