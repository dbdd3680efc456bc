# Whitethroat-STR build

include tools/tools.mk
-include flow/str_partition.mk
-include flow/str_top.mk
-include flow/flat.mk
-include flow/handoff.mk
-include flow/mutants.mk
-include flow/reset_race.mk
-include flow/reg_latency.mk

.DEFAULT_GOAL := help
# A grade's settings reach a layout stage only from its own recipes, never
# from the caller's environment.
unexport GRADE_SETTINGS
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: help lint test ci signoff synth-partition synth-top equiv-partition equiv-placed early-partition early-top FORCE \
	scan-shift-partition scan-shift-top reset-x-partition reset-x-top own-checks own-checks-faults

PARTITION_RTL := $(shell python3 scripts/design_files.py designs/str_partition.json)
TOP_RTL := $(shell python3 scripts/design_files.py designs/str_top.json)
BENCH := $(shell python3 scripts/design_files.py designs/str_top.json bench)

P_SYNTH := build/str_partition/synth
T_SYNTH := build/str_top/synth
P_SDC := constraints/str_partition.func.sdc
T_SDC := constraints/str_top.func.sdc

# The top is synthesized with the partition as a black box, timed by the
# partition's slow view of release 1.1, which is kept with the constraints.
# The synthesis is timing-driven, so a view from a later layout of the
# partition would give the top another netlist.
PARTITION_VIEW := constraints/str_partition_frozen_slow.lib

help:
	@echo "lint test ci signoff"
	@echo "synth-partition synth-top equiv-partition equiv-placed early-partition early-top"
	@echo "own-checks own-checks-faults release-mutants"
	@echo "handoff handoff-faults"
	@echo "reg-latency reg-latency-fault"

# Stage keys
# Each stage depends on a key file that scripts/stamp.py rewrites only when
# the content of the stage's inputs or settings changes. A stage is then
# redone for a real change, never for a file's new date after a checkout.
stage_key = python3 scripts/stamp.py $(1) $(foreach setting,$(2),--setting "$(setting)") $(3)
FORCE:

# The bench of the released function: the locked bench with its squelch
# and release patches applied, under build/bench
BENCH_SRC := build/bench
BENCH_PATCHES := eco/02_squelch_bench.patch eco/03_release_bench.patch

$(BENCH_SRC).key: FORCE
	@mkdir -p $(dir $@)
	@$(call stage_key,$@,patch,tb/str_tb.sv $(BENCH_PATCHES))

$(BENCH_SRC)/applied: $(BENCH_SRC).key
	@rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC) && cp -a tb $(BENCH_SRC)/ && \
	for patch in $(BENCH_PATCHES); do \
		echo "bench: applying $$patch"; \
		patch -p1 -s -d $(BENCH_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done && touch $@

bench-src: $(BENCH_SRC)/applied
.PHONY: bench-src

# synthesis
$(P_SYNTH).key: FORCE
	@$(call stage_key,$@,$(SYNTH_VERSION),$(PARTITION_RTL) $(P_SDC) $(SYNTH_FILES))

$(P_SYNTH)/str_partition.v: $(P_SYNTH).key
	$(call synthesize,str_partition,$(P_SYNTH),$(P_SDC),$(PARTITION_RTL))
	@python3 scripts/cell_summary.py $(P_SYNTH)/cells.txt $(P_SYNTH)/slack.txt | tee $(P_SYNTH)/summary.txt

# The top names its array bits flat, which the sign-off comparison with
# the RTL needs for the timing estimator (tools/README.rst).
T_ARRAY_NAMES := flat

$(T_SYNTH).key: $(PARTITION_VIEW) FORCE
	@$(call stage_key,$@,$(SYNTH_VERSION) names=$(T_ARRAY_NAMES),$(TOP_RTL) $(T_SDC) $(SYNTH_FILES) $(PARTITION_VIEW))

$(T_SYNTH)/str_top.v: $(T_SYNTH).key
	$(call synthesize,str_top,$(T_SYNTH),$(T_SDC),$(TOP_RTL),str_partition,$(PARTITION_VIEW),$(T_ARRAY_NAMES))
	@python3 scripts/cell_summary.py $(T_SYNTH)/cells.txt $(T_SYNTH)/slack.txt | tee $(T_SYNTH)/summary.txt

synth-partition: $(P_SYNTH)/str_partition.v
synth-top: $(T_SYNTH)/str_top.v

# equivalence
# The synthesized netlist is proved equal to the RTL. A netlist from layout
# is then proved equal to that one, register by register, in functional
# mode and without the scan outputs that the RTL ties off.
P_EQUIV := build/str_partition/equivalence
PARTITION_PLACED_NETLIST ?= build/str_partition/layout/3_place.v

$(P_EQUIV)/synth.key: FORCE
	@$(call stage_key,$@,$(EQUIV_VERSION) $(SYNTH_VERSION),$(P_SYNTH)/str_partition.v $(PARTITION_RTL) $(EQUIV_FILES))

$(P_EQUIV)/synth/proved: $(P_EQUIV)/synth.key $(P_SYNTH)/str_partition.v
	$(call equivalence,str_partition,$(P_EQUIV)/synth,$(P_SYNTH)/str_partition.v,$(PARTITION_RTL),$(P_SYNTH)/stages,clk,rst_n=0)
	@touch $@

$(P_EQUIV)/placed.key: FORCE
	@$(call stage_key,$@,$(EQUIV_VERSION),$(PARTITION_PLACED_NETLIST) $(P_SYNTH)/str_partition.v $(EQUIV_FILES))

$(P_EQUIV)/placed/proved: $(P_EQUIV)/placed.key $(P_EQUIV)/synth/proved
	$(call equivalence_netlists,str_partition,$(P_EQUIV)/placed,$(PARTITION_PLACED_NETLIST),$(P_SYNTH)/str_partition.v,clk,scan_en=0,scan_out)
	@touch $@

equiv-partition: $(P_EQUIV)/synth/proved
equiv-placed: $(P_EQUIV)/placed/proved

# lint
LINT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit's models are read as given, and only the project's own files
# are held to the warnings.
VERILATOR_LINT = verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timing --timescale 1ns/1ps \
	$(addprefix -v ,$(LINT_MODELS))
lint_log = mkdir -p build/lint && $(VERILATOR_LINT) --top-module $(1) $(2) > build/lint/$(1).log 2>&1; \
	grep -E '^%Error|^%Warning[^:]*: (rtl|tb)/' build/lint/$(1).log && exit 1 || true

# The bench's delays follow its +period_ns argument, so they are not
# constants, and it drives the reset from both its clock and its tasks. Its
# tasks also use blocking assignments on clock edges, initialised state and
# fields of the case words that a run does not need; the RTL is held to
# all of these.
BENCH_LINT_WAIVERS := -Wno-ZERODLY -Wno-SYNCASYNCNET -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL

lint: $(BENCH_SRC)/applied
	@$(call lint_log,str_top,$(TOP_RTL))
	@$(call lint_log,str_tb,$(BENCH_LINT_WAIVERS) $(TOP_RTL) $(BENCH))
	@echo "lint: clean"

# model tests and the testbench with coverage and mutants on the RTL, at
# both levels. The two runs are independent, so they go side by side.
TEST_RUNS := str_partition:lock,design,bench,coverage,mutants:4 str_top:lock,design,bench,coverage,mutants:4

# $(call test_runs,NAME:CHECKS:THREADS ...): sign-off runs side by side,
# each logged in build/signoff/NAME.test.log; any that fails fails the call
test_runs = \
	mkdir -p build/signoff; pids=""; \
	for run in $(1); do \
		IFS=: read -r name checks threads <<< "$$run"; \
		signoff run -j $$threads signoff/$$name.toml --only $$checks --out build/signoff/$$name.test \
			> build/signoff/$$name.test.log 2>&1 & pids="$$pids $$!:$$name"; \
	done; \
	status=0; \
	for entry in $$pids; do \
		IFS=: read -r pid name <<< "$$entry"; \
		if wait $$pid; then result=passed; else result=FAILED; status=1; fi; \
		echo "== $$name ($$result)"; grep -E '^(PASS|FAIL|SIGNOFF)|^ +fail' build/signoff/$$name.test.log; \
	done; \
	exit $$status

# Python tests in four processes side by side: the model's three
# carrier-count tests, which take most of pytest's time, each alone, and
# the rest together; each logged in build/test/pytest_NAME.log, and any
# that fails fails the call.
PYTEST_SLOW := test_cases_fit_every_carrier_count
PYTEST_CARRIERS := 6 7 8
pytest_groups = \
	mkdir -p build/test; \
	python3 -m pytest -q tests -k 'not $(PYTEST_SLOW)' > build/test/pytest_rest.log 2>&1 & pids="$$!:rest"; \
	for carriers in $(PYTEST_CARRIERS); do \
		python3 -m pytest -q "tests/test_model.py::$(PYTEST_SLOW)[$$carriers]" \
			> build/test/pytest_$$carriers.log 2>&1 & pids="$$pids $$!:$$carriers"; \
	done; \
	status=0; \
	for entry in $$pids; do \
		IFS=: read -r pid name <<< "$$entry"; \
		if wait $$pid; then result=passed; else result=FAILED; status=1; fi; \
		echo "== pytest $$name ($$result)"; tail -n 3 build/test/pytest_$$name.log; \
	done; \
	exit $$status

# The Python tests and the sign-off checks are independent, so they run
# side by side too.
test:
	$(MAKE) --no-print-directory bench-src
	@( $(call pytest_groups) ) > build/test.pytest.log 2>&1 & pytest_pid=$$!; \
	( $(call test_runs,$(TEST_RUNS)) ); runs=$$?; \
	wait $$pytest_pid; tests=$$?; cat build/test.pytest.log; \
	[ $$runs -eq 0 ] && [ $$tests -eq 0 ]
	$(MAKE) --no-print-directory release-mutants
	$(MAKE) --no-print-directory reset-race reset-race-faults
	$(MAKE) --no-print-directory reg-latency reg-latency-fault

# Constraints before routing, on the partition's placed layout and on the
# top's synthesized netlist. The top's check reads the partition's views at
# every corner, which the top's synthesis has routed it for already.
PARTITION_PLACED_DEF ?= build/str_partition/layout/3_place.def
PARTITION_EARLY ?= $(PARTITION_PLACED_DEF)
TOP_EARLY ?= $(T_SYNTH)/str_top.v

early-partition: $(PARTITION_EARLY)
	signoff run -j $(TOOL_THREADS) signoff/str_partition.toml --early $(PARTITION_EARLY) --out build/signoff/str_partition.early

early-top: $(TOP_EARLY) $(P_VIEWS) $(P_LAYOUT)/str_partition.lef
	signoff run -j $(TOOL_THREADS) signoff/str_top.toml --early $(TOP_EARLY) --out build/signoff/str_top.early

# Netlist checks of our own
# Shift through every scan chain in test mode, against the lengths that the
# stitching reported, and a four-state run from reset with idle inputs, in
# which no control output may be unknown. The top runs flat, on the
# partition's netlist too.
PARTITION_SIM_NETLIST ?= build/str_partition/layout/3_place.v
TOP_SIM_NETLIST ?= build/str_top/layout/3_place.v
PARTITION_SCAN_LOG ?= build/str_partition/layout/3_place.log
TOP_SCAN_LOG ?= build/str_top/layout/3_place.log
NETLIST_MODELS := $(LINT_MODELS)

partition_sim_files = $(NETLIST_MODELS) $(1) tests/harness/str_partition_harness.sv
top_sim_files = $(NETLIST_MODELS) $(1) $(2) tests/harness/str_top_harness.sv
partition_lengths = --partition-log $(PARTITION_SCAN_LOG) --partition-netlist $(PARTITION_SIM_NETLIST)
top_lengths = $(partition_lengths) --top-log $(TOP_SCAN_LOG) --top-netlist $(TOP_SIM_NETLIST)

# $(call scan_shift,OUT,LENGTH OPTIONS,FILES)
scan_shift = \
	mkdir -p $(1) && python3 scripts/scan_lengths.py $(2) --output $(1)/expected.memh && \
	$(call simulate,scan_shift_tb,$(1),$(3) tests/scan/scan_shift_tb.sv,+expected=$(1)/expected.memh,scan shift: PASS)

# $(call reset_x,OUT,FILES)
reset_x = $(call simulate,reset_x_tb,$(1),$(2) tests/reset/reset_x_tb.sv,,reset x: PASS)

scan-shift-partition: $(PARTITION_SIM_NETLIST) $(PARTITION_SCAN_LOG)
	@$(call scan_shift,build/scan/partition,$(partition_lengths),$(call partition_sim_files,$(PARTITION_SIM_NETLIST)))

scan-shift-top: $(PARTITION_SIM_NETLIST) $(TOP_SIM_NETLIST) $(PARTITION_SCAN_LOG) $(TOP_SCAN_LOG)
	@$(call scan_shift,build/scan/top,$(top_lengths),$(call top_sim_files,$(PARTITION_SIM_NETLIST),$(TOP_SIM_NETLIST)))

reset-x-partition: $(PARTITION_SIM_NETLIST)
	@$(call reset_x,build/reset/partition,$(call partition_sim_files,$(PARTITION_SIM_NETLIST)))

reset-x-top: $(PARTITION_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@$(call reset_x,build/reset/top,$(call top_sim_files,$(PARTITION_SIM_NETLIST),$(TOP_SIM_NETLIST)))

own-checks: scan-shift-partition scan-shift-top reset-x-partition reset-x-top pin-table check-floorplan-partition check-floorplan-top

# Each check must fail on a copy of the netlist with one fault, which
# tests/netlist_fault.py makes: a scan data pin tied off in the middle of
# partition chain 2, a flop skipped in the middle of top chain 17, and x in
# place of rr_rvalid and reg_ack. The bench must name exactly the one chain
# or output.
SCAN_FAULTS := build/scan/faults
RESET_FAULTS := build/reset/faults
fault = python3 tests/netlist_fault.py $(1) --module $(2) --output $(3)

# $(call expect_failure,CHECK,WHAT,FOLDER,REPORT)
expect_failure = \
	if $(1); then echo "faults: $(2) passed"; exit 1; fi; \
	grep -q '$(4)' $(3)/sim.log || { echo "faults: $(2) did not end in '$(4)'"; exit 1; }; \
	echo "faults: $(2) failed as it must"

own-checks-faults: $(PARTITION_SIM_NETLIST) $(TOP_SIM_NETLIST) $(PARTITION_SCAN_LOG) $(TOP_SCAN_LOG)
	@mkdir -p $(SCAN_FAULTS) $(RESET_FAULTS)
	@$(call fault,open --chain 2 --netlist $(PARTITION_SIM_NETLIST),str_partition,$(SCAN_FAULTS)/str_partition_open.v)
	@$(call expect_failure,$(call scan_shift,$(SCAN_FAULTS)/partition,$(partition_lengths),$(call partition_sim_files,$(SCAN_FAULTS)/str_partition_open.v)),partition chain 2 open,$(SCAN_FAULTS)/partition,scan shift: FAIL. 1 of 4 chains)
	@$(call fault,skip --chain 17 --netlist $(TOP_SIM_NETLIST),str_top,$(SCAN_FAULTS)/str_top_skip.v)
	@$(call expect_failure,$(call scan_shift,$(SCAN_FAULTS)/top,$(top_lengths),$(call top_sim_files,$(PARTITION_SIM_NETLIST),$(SCAN_FAULTS)/str_top_skip.v)),top chain 17 short,$(SCAN_FAULTS)/top,scan shift: FAIL. 1 of 20 chains)
	@$(call fault,x-output --port rr_rvalid --netlist $(PARTITION_SIM_NETLIST),str_partition,$(RESET_FAULTS)/str_partition_x.v)
	@$(call expect_failure,$(call reset_x,$(RESET_FAULTS)/partition,$(call partition_sim_files,$(RESET_FAULTS)/str_partition_x.v)),partition rr_rvalid at x,$(RESET_FAULTS)/partition,reset x: FAIL. 1 of 6 control outputs)
	@$(call fault,x-output --port reg_ack --netlist $(TOP_SIM_NETLIST),str_top,$(RESET_FAULTS)/str_top_x.v)
	@$(call expect_failure,$(call reset_x,$(RESET_FAULTS)/top,$(call top_sim_files,$(PARTITION_SIM_NETLIST),$(RESET_FAULTS)/str_top_x.v)),top reg_ack at x,$(RESET_FAULTS)/top,reset x: FAIL. 1 of 3 control outputs)

# Continuous integration: lint, tests, the partition through global
# placement, the equivalence of its netlist and the early checks.
ci: lint test
	$(MAKE) place-partition
	$(MAKE) equiv-placed
	$(MAKE) early-partition early-top

# Sign-off from a clean checkout: both levels to GDS, the sign-off command
# on the partition and then on the top, whose levels check reads the
# partition's run, the project's own checks with their failing inputs,
# flat timing, the floorplans against the released ones, the strict
# antenna deck and the hand-off views with their checks. Every step runs,
# and any failure fails the target at the end. Each run's output is in
# build/signoff/NAME.log.
SIGNOFF_STAGES ?= bench-src synth-partition route-partition gds-partition views-partition synth-top route-top gds-top
SIGNOFF_OWN_CHECKS ?= own-checks own-checks-faults check-released-floorplan flat-timing flat-timing-fault \
	strict-antenna-top handoff handoff-faults
SIGNOFF_FAILED := build/signoff.failed
SIGNOFF_THREADS ?= 8

# $(call signoff_group,JOBS,NAME ...): whole sign-off runs, JOBS at once
signoff_group = python3 scripts/signoff_group.py --jobs $(1) --threads $(SIGNOFF_THREADS) \
	--log-dir build/signoff $(2) || touch $(SIGNOFF_FAILED)

signoff:
	$(MAKE) $(SIGNOFF_STAGES)
	@rm -f $(SIGNOFF_FAILED)
	@mkdir -p build/signoff
	@$(call signoff_group,1,str_partition)
	@$(call signoff_group,1,str_top)
	@for check in $(SIGNOFF_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; touch $(SIGNOFF_FAILED); }; \
	done
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: a step failed, see above"; exit 1; fi

# The released layouts keep release 1.2's floorplans: die, rows, tracks,
# pins, macros, blockages and grid, against the references that
# tests/cases/released_floorplan holds.
check-released-floorplan: build/str_partition/layout/2_floorplan.def build/str_top/layout/2_floorplan.def
	python3 scripts/same_floorplan.py --released tests/cases/released_floorplan/str_partition.def \
		--grade build/str_partition/layout/2_floorplan.def
	python3 scripts/same_floorplan.py --released tests/cases/released_floorplan/str_top.def \
		--grade build/str_top/layout/2_floorplan.def

.PHONY: check-released-floorplan
