# Whitethroat-STR build

include tools/tools.mk
-include flow/str_partition.mk flow/str_top.mk

.DEFAULT_GOAL := help
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: help lint test ci signoff synth-partition synth-top equiv-partition equiv-placed early-partition early-top FORCE

PARTITION_RTL := $(shell python3 scripts/design_files.py designs/str_partition.json)
TOP_RTL := $(shell python3 scripts/design_files.py designs/str_top.json)
BENCH := $(shell python3 scripts/design_files.py designs/str_top.json bench)

P_SYNTH := build/str_partition/synth
T_SYNTH := build/str_top/synth
P_SDC := constraints/str_partition.func.sdc
T_SDC := constraints/str_top.func.sdc

# The top is synthesized with the partition as a black box, timed by the
# partition's slow view once layout has written one.
PARTITION_SLOW_LIB ?= build/str_partition/layout/str_partition_slow.lib
PARTITION_VIEW := $(wildcard $(PARTITION_SLOW_LIB))

help:
	@echo "lint test ci signoff"
	@echo "synth-partition synth-top equiv-partition equiv-placed early-partition early-top"

# Stage keys
# Each stage depends on a key file that scripts/stamp.py rewrites only when
# the content of the stage's inputs or settings changes. A stage is then
# redone for a real change, never for a file's new date after a checkout.
stage_key = python3 scripts/stamp.py $(1) $(foreach setting,$(2),--setting "$(setting)") $(3)
FORCE:

# synthesis
$(P_SYNTH).key: FORCE
	@$(call stage_key,$@,$(SYNTH_VERSION),$(PARTITION_RTL) $(P_SDC) $(SYNTH_FILES))

$(P_SYNTH)/str_partition.v: $(P_SYNTH).key
	$(call synthesize,str_partition,$(P_SYNTH),$(P_SDC),$(PARTITION_RTL))
	@python3 scripts/cell_summary.py $(P_SYNTH)/cells.txt $(P_SYNTH)/slack.txt | tee $(P_SYNTH)/summary.txt

$(T_SYNTH).key: FORCE
	@$(call stage_key,$@,$(SYNTH_VERSION),$(TOP_RTL) $(T_SDC) $(SYNTH_FILES) $(PARTITION_VIEW))

$(T_SYNTH)/str_top.v: $(T_SYNTH).key
	$(call synthesize,str_top,$(T_SYNTH),$(T_SDC),$(TOP_RTL),str_partition,$(PARTITION_VIEW))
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

lint:
	@$(call lint_log,str_top,$(TOP_RTL))
	@$(call lint_log,str_tb,$(BENCH_LINT_WAIVERS) $(TOP_RTL) $(BENCH))
	@echo "lint: clean"

# model tests and the testbench on the RTL, at both levels
test:
	python3 -m pytest -q tests
	signoff run -j $(TOOL_THREADS) signoff/str_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/str_partition.test
	signoff run -j $(TOOL_THREADS) signoff/str_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/str_top.test

# Constraints before routing, on the partition's placed layout and on the
# top's synthesized netlist.
PARTITION_PLACED_DEF ?= build/str_partition/layout/3_place.def
PARTITION_EARLY ?= $(PARTITION_PLACED_DEF)
TOP_EARLY ?= $(T_SYNTH)/str_top.v

early-partition: $(PARTITION_EARLY)
	signoff run -j $(TOOL_THREADS) signoff/str_partition.toml --early $(PARTITION_EARLY) --out build/signoff/str_partition.early

early-top: $(TOP_EARLY)
	signoff run -j $(TOOL_THREADS) signoff/str_top.toml --early $(TOP_EARLY) --out build/signoff/str_top.early

# Continuous integration: lint, tests, the partition through global
# placement, the equivalence of its netlist and the early checks.
ci: lint test
	$(MAKE) place-partition
	$(MAKE) equiv-placed
	$(MAKE) early-partition early-top

# Sign-off from a clean checkout: every level to GDS, then the sign-off
# command at each level, the partition first.
SIGNOFF_STAGES ?= synth-partition route-partition views-partition synth-top route-top
signoff:
	@for stage in $(SIGNOFF_STAGES); do \
		$(MAKE) -n $$stage > /dev/null 2>&1 || { echo "signoff: the stage $$stage does not exist yet"; exit 1; }; \
	done
	$(MAKE) $(SIGNOFF_STAGES)
	signoff run -j $(TOOL_THREADS) signoff/str_partition.toml
	signoff run -j $(TOOL_THREADS) signoff/str_top.toml
