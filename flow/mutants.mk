# Hand-written mutants of the squelch's update rule. Each patch in
# tests/cases/release_mutants/ is applied to a copy of rtl/ and the bench,
# and the simulator runs the squelch cases on it. The sources as they stand
# must pass first, and every mutant must then end in BENCH FAIL; the target
# fails on a survivor and on a run that ends in neither line.
BENCH_SRC ?= build/bench
SQUELCH_MUTANTS := $(sort $(wildcard tests/cases/release_mutants/*.patch))
SQUELCH_MUTANT_DIR := build/mutants/release
SQUELCH_CASES := squelch_levels squelch_edges squelch_reprogram squelch_release_exact squelch_release_hold \
	squelch_release_odd squelch_release_small squelch_release_length squelch_release_load \
	squelch_release_write squelch_release_reset squelch_release_extreme squelch_release_between \
	squelch_run_limit
squelch_comma := ,
squelch_empty :=
squelch_space := $(squelch_empty) $(squelch_empty)
SQUELCH_RUN := +test=release +case=$(subst $(squelch_space),$(squelch_comma),$(strip $(SQUELCH_CASES)))
SQUELCH_FILES = $(shell python3 scripts/design_files.py designs/str_top.json) \
	$(shell python3 scripts/design_files.py designs/str_top.json bench)

# $(call squelch_mutant_run,NAME): the squelch cases on the sources in folder NAME
squelch_mutant_run = \
	$(call simulate,str_tb,$(SQUELCH_MUTANT_DIR)/$(1),$(LINT_MODELS) \
		$(patsubst $(BENCH_SRC)/%,$(SQUELCH_MUTANT_DIR)/$(1)/%,$(patsubst rtl/%,$(SQUELCH_MUTANT_DIR)/$(1)/rtl/%,$(SQUELCH_FILES))), \
		$(SQUELCH_RUN),BENCH PASS)

# $(call squelch_mutant_copy,NAME)
squelch_mutant_copy = \
	rm -rf $(SQUELCH_MUTANT_DIR)/$(1) && mkdir -p $(SQUELCH_MUTANT_DIR)/$(1) && \
	cp -a rtl $(BENCH_SRC)/tb $(SQUELCH_MUTANT_DIR)/$(1)/

# $(call squelch_mutant,NAME)
squelch_mutant = \
	$(call squelch_mutant_copy,$(1)) && \
	patch -p1 -s -d $(SQUELCH_MUTANT_DIR)/$(1) --no-backup-if-mismatch < tests/cases/release_mutants/$(1).patch && \
	if $(call squelch_mutant_run,$(1)); then \
		echo "release mutant $(1): survived"; echo $(1) >> $(SQUELCH_MUTANT_DIR)/survivors; \
	elif grep -q '^BENCH FAIL' $(SQUELCH_MUTANT_DIR)/$(1)/sim.log; then \
		echo "release mutant $(1): caught"; \
	else \
		echo "release mutant $(1): the run ended in neither BENCH PASS nor BENCH FAIL"; exit 1; \
	fi

.PHONY: release-mutants

release-mutants: $(BENCH_SRC)/applied
	@rm -rf $(SQUELCH_MUTANT_DIR) && mkdir -p $(SQUELCH_MUTANT_DIR)
	@$(call squelch_mutant_copy,original)
	@$(call squelch_mutant_run,original) || { echo "release mutants: the sources as they stand fail"; exit 1; }
	@$(foreach mutant,$(SQUELCH_MUTANTS),$(call squelch_mutant,$(basename $(notdir $(mutant)))) && ) true
	@if [ -s $(SQUELCH_MUTANT_DIR)/survivors ]; then \
		echo "release mutants: $$(wc -l < $(SQUELCH_MUTANT_DIR)/survivors) of $(words $(SQUELCH_MUTANTS)) survived:" \
			$$(cat $(SQUELCH_MUTANT_DIR)/survivors); exit 1; \
	fi
	@echo "release mutants: all $(words $(SQUELCH_MUTANTS)) caught"
