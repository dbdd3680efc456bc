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

# The check must fail on a clock cut to half its period.
flat-timing-fault:
	@if $(MAKE) --no-print-directory flat-timing FLAT_REPORT_DIR=build/flat_fault \
	    FLAT_EXTRA=$(CURDIR)/tests/cases/flat_half_period.tcl > build/flat_fault.log 2>&1; then \
	  echo "flat_timing: a half period passed, the check is broken"; exit 1; \
	else \
	  echo "flat_timing: a half period fails, as it must"; \
	fi

.PHONY: flat-timing flat-timing-fault
