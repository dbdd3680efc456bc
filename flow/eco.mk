# ECO sources: the frozen RTL and bench, copied under build/ with patches
# from eco/ applied in the order listed. The frozen files stay untouched, so
# the frozen database still rebuilds from them. The squelch ECO takes the
# squelch and its bench; the metal-only ECO adds the release at half the
# threshold and its bench cases on top of them.
ECO_BASE := $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO_SRC := build/eco/src
ECO_PATCHES := eco/01_squelch_rtl.patch eco/02_squelch_bench.patch
METAL_SRC := build/eco/metal/src
METAL_PATCHES := $(ECO_PATCHES) eco/02_squelch_release.patch $(sort $(wildcard eco/03_*.patch))

.PHONY: eco-src eco-metal-src

# $(call eco_sources,FOLDER,PATCHES)
eco_sources = \
	rm -rf $(1) && mkdir -p $(1) && cp -a rtl tb $(1)/ && \
	for patch in $(2); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s -d $(1) --no-backup-if-mismatch < $$patch || exit 1; \
	done && touch $(1)/applied

$(ECO_SRC).key: FORCE
	@mkdir -p $(dir $@)
	@$(call stage_key,$@,patch,$(ECO_BASE) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC).key
	@$(call eco_sources,$(ECO_SRC),$(ECO_PATCHES))

eco-src: $(ECO_SRC)/applied

$(METAL_SRC).key: FORCE
	@mkdir -p $(dir $@)
	@$(call stage_key,$@,patch,$(ECO_BASE) $(METAL_PATCHES))

$(METAL_SRC)/applied: $(METAL_SRC).key
	@$(call eco_sources,$(METAL_SRC),$(METAL_PATCHES))

eco-metal-src: $(METAL_SRC)/applied

# synthesis of the patched partition, as the frozen one
ECO_PARTITION_RTL := $(shell python3 scripts/design_files.py designs/str_partition_eco.json)
ECO_P_SYNTH := build/str_partition_eco/synth

.PHONY: synth-partition-eco synth-squelch-eco equiv-partition-eco

$(ECO_P_SYNTH).key: $(ECO_SRC)/applied FORCE
	@$(call stage_key,$@,$(SYNTH_VERSION),$(ECO_PARTITION_RTL) $(P_SDC) $(SYNTH_FILES))

$(ECO_P_SYNTH)/str_partition.v: $(ECO_P_SYNTH).key
	$(call synthesize,str_partition,$(ECO_P_SYNTH),$(P_SDC),$(ECO_PARTITION_RTL))
	@python3 scripts/cell_summary.py $(ECO_P_SYNTH)/cells.txt $(ECO_P_SYNTH)/slack.txt | tee $(ECO_P_SYNTH)/summary.txt

synth-partition-eco: $(ECO_P_SYNTH)/str_partition.v

# the squelch logic alone, for its size and the names of its registers
ECO_SQUELCH_RTL := $(addprefix $(ECO_SRC)/rtl/,str_pkg.sv str_saturate.sv str_squelch.sv)
ECO_SQUELCH_SDC := constraints/str_squelch.sdc
ECO_SQUELCH_SYNTH := build/str_partition_eco/squelch

$(ECO_SQUELCH_SYNTH).key: $(ECO_SRC)/applied FORCE
	@$(call stage_key,$@,$(SYNTH_VERSION),$(ECO_SQUELCH_RTL) $(ECO_SQUELCH_SDC) $(SYNTH_FILES))

$(ECO_SQUELCH_SYNTH)/str_squelch.v: $(ECO_SQUELCH_SYNTH).key
	$(call synthesize,str_squelch,$(ECO_SQUELCH_SYNTH),$(ECO_SQUELCH_SDC),$(ECO_SQUELCH_RTL))
	@python3 scripts/cell_summary.py $(ECO_SQUELCH_SYNTH)/cells.txt $(ECO_SQUELCH_SYNTH)/slack.txt \
		| tee $(ECO_SQUELCH_SYNTH)/summary.txt

synth-squelch-eco: $(ECO_SQUELCH_SYNTH)/str_squelch.v

# equivalence of the patched netlist with the patched RTL
ECO_P_EQUIV := build/str_partition_eco/equivalence

$(ECO_P_EQUIV)/synth.key: $(ECO_P_SYNTH)/str_partition.v FORCE
	@$(call stage_key,$@,$(EQUIV_VERSION) $(SYNTH_VERSION),$(ECO_P_SYNTH)/str_partition.v $(ECO_PARTITION_RTL) $(EQUIV_FILES))

$(ECO_P_EQUIV)/synth/proved: $(ECO_P_EQUIV)/synth.key
	$(call equivalence,str_partition,$(ECO_P_EQUIV)/synth,$(ECO_P_SYNTH)/str_partition.v,$(ECO_PARTITION_RTL),$(ECO_P_SYNTH)/stages,clk,rst_n=0)
	@touch $@

equiv-partition-eco: $(ECO_P_EQUIV)/synth/proved

# Own checks of the ECO'd design: scan shift and four-state reset on the
# final netlists of both levels, with the chain lengths that the ECO stage
# wrote, the pin table, both floorplans (the ECO's cells inside their
# region), the frozen wires of the untouched nets, flat timing on the ECO's
# sign-off runs and the strict antenna deck on the re-assembled GDS. The same checks must still fail on their
# faults.
ECO_CHECK_VARS := PARTITION_SIM_NETLIST=build/str_partition_eco/layout/final.v \
	PARTITION_SCAN_LOG=build/str_partition_eco/layout/6_eco.log \
	TOP_SIM_NETLIST=build/str_top_eco/layout/final.v \
	FLAT_TOP_RUN=build/signoff/str_top_eco FLAT_PARTITION_RUN=build/signoff/str_partition_eco \
	FLAT_REPORT_DIR=build/flat_eco T_ANTENNA=build/str_top_eco/antenna \
	T_ANTENNA_GDS=build/str_top_eco/layout/final.gds \
	CHECKED_PARTITION_LEF=build/str_partition_eco/layout/str_partition.lef

check-floorplan-partition-eco: build/str_partition_eco/layout/final.def
	python3 scripts/check_floorplan.py --floorplan $(P_LAYOUT)/2_floorplan.def \
		--placed build/str_partition_eco/layout/final.def --eco-cells u_squelch.

ECO_OWN_CHECKS := scan-shift-partition scan-shift-top reset-x-partition reset-x-top pin-table \
	check-floorplan-partition-eco check-floorplan-top check-top-reassembly check-eco-wires

own-checks-eco:
	$(MAKE) --no-print-directory $(ECO_OWN_CHECKS) $(ECO_CHECK_VARS)

own-checks-faults-eco:
	$(MAKE) --no-print-directory own-checks-faults $(ECO_CHECK_VARS)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing $(ECO_CHECK_VARS)

flat-timing-fault-eco:
	$(MAKE) --no-print-directory flat-timing-fault $(ECO_CHECK_VARS)

strict-antenna-top-eco:
	$(MAKE) --no-print-directory strict-antenna-top $(ECO_CHECK_VARS)

.PHONY: check-floorplan-partition-eco own-checks-eco own-checks-faults-eco flat-timing-eco \
	flat-timing-fault-eco strict-antenna-top-eco

# Hand-written mutants of the release at half the threshold. Each patch in
# tests/cases/release_mutants/ is applied to a copy of the metal-only ECO's
# sources, and the simulator runs the release cases on it. The sources as
# they stand must pass first, and every mutant must then end in BENCH FAIL;
# the target fails on a survivor and on a run that ends in neither line.
RELEASE_MUTANTS := $(sort $(wildcard tests/cases/release_mutants/*.patch))
RELEASE_MUTANT_DIR := build/eco/release_mutants
RELEASE_CASES := squelch_release_exact squelch_release_hold squelch_release_odd squelch_release_small \
	squelch_release_length squelch_release_load squelch_release_write squelch_release_reset squelch_release_extreme
comma := ,
empty :=
space := $(empty) $(empty)
RELEASE_RUN := +test=release +case=$(subst $(space),$(comma),$(strip $(RELEASE_CASES)))
METAL_TOP_FILES = $(shell python3 scripts/design_files.py designs/str_top_metal.json) \
	$(shell python3 scripts/design_files.py designs/str_top_metal.json bench)

# $(call release_mutant_run,NAME): the release cases on the sources in folder NAME
release_mutant_run = \
	$(call simulate,str_tb,$(RELEASE_MUTANT_DIR)/$(1),$(LINT_MODELS) \
		$(subst $(METAL_SRC)/,$(RELEASE_MUTANT_DIR)/$(1)/,$(METAL_TOP_FILES)),$(RELEASE_RUN),BENCH PASS)

# $(call release_mutant,NAME)
release_mutant = \
	rm -rf $(RELEASE_MUTANT_DIR)/$(1) && mkdir -p $(RELEASE_MUTANT_DIR)/$(1) && \
	cp -a $(METAL_SRC)/rtl $(METAL_SRC)/tb $(RELEASE_MUTANT_DIR)/$(1)/ && \
	patch -p1 -s -d $(RELEASE_MUTANT_DIR)/$(1) --no-backup-if-mismatch < tests/cases/release_mutants/$(1).patch && \
	if $(call release_mutant_run,$(1)); then \
		echo "release mutant $(1): survived"; echo $(1) >> $(RELEASE_MUTANT_DIR)/survivors; \
	elif grep -q '^BENCH FAIL' $(RELEASE_MUTANT_DIR)/$(1)/sim.log; then \
		echo "release mutant $(1): caught"; \
	else \
		echo "release mutant $(1): the run ended in neither BENCH PASS nor BENCH FAIL"; exit 1; \
	fi

.PHONY: release-mutants

release-mutants: $(METAL_SRC)/applied
	@rm -rf $(RELEASE_MUTANT_DIR) && mkdir -p $(RELEASE_MUTANT_DIR)/original
	@cp -a $(METAL_SRC)/rtl $(METAL_SRC)/tb $(RELEASE_MUTANT_DIR)/original/
	@$(call release_mutant_run,original) || { echo "release mutants: the sources as they stand fail"; exit 1; }
	@$(foreach mutant,$(RELEASE_MUTANTS),$(call release_mutant,$(basename $(notdir $(mutant)))) && ) true
	@if [ -s $(RELEASE_MUTANT_DIR)/survivors ]; then \
		echo "release mutants: $$(wc -l < $(RELEASE_MUTANT_DIR)/survivors) of $(words $(RELEASE_MUTANTS)) survived:" \
			$$(cat $(RELEASE_MUTANT_DIR)/survivors); exit 1; \
	fi
	@echo "release mutants: all $(words $(RELEASE_MUTANTS)) caught"

# Own checks of the metal-only ECO's pair, the one that release 1.2 ships:
# the ECO'd checks on the metal netlists and runs, the wire comparison, the
# cone of the squelched registers against the release rule and the mask
# comparison below Metal1, each with its failing input.
METAL_CHECK_VARS := PARTITION_SIM_NETLIST=build/str_partition_metal/layout/final.v \
	PARTITION_SCAN_LOG=build/str_partition_eco/layout/6_eco.log \
	TOP_SIM_NETLIST=build/str_top_metal/layout/final.v \
	FLAT_TOP_RUN=build/signoff/str_top_metal FLAT_PARTITION_RUN=build/signoff/str_partition_metal \
	FLAT_REPORT_DIR=build/flat_metal T_ANTENNA=build/str_top_metal/antenna \
	T_ANTENNA_GDS=build/str_top_metal/layout/final.gds \
	CHECKED_PARTITION_LEF=build/str_partition_metal/layout/str_partition.lef

METAL_OWN_CHECKS := scan-shift-partition scan-shift-top reset-x-partition reset-x-top pin-table check-floorplan-top \
	check-metal-wires check-metal-cone masks-partition-metal

own-checks-metal:
	$(MAKE) --no-print-directory $(METAL_OWN_CHECKS) $(METAL_CHECK_VARS)

own-checks-faults-metal:
	$(MAKE) --no-print-directory own-checks-faults metal-cone-fault masks-partition-metal-fault $(METAL_CHECK_VARS)

flat-timing-metal:
	$(MAKE) --no-print-directory flat-timing $(METAL_CHECK_VARS)

flat-timing-fault-metal:
	$(MAKE) --no-print-directory flat-timing-fault $(METAL_CHECK_VARS)

strict-antenna-top-metal:
	$(MAKE) --no-print-directory strict-antenna-top $(METAL_CHECK_VARS)

.PHONY: own-checks-metal own-checks-faults-metal flat-timing-metal flat-timing-fault-metal strict-antenna-top-metal

# Own checks of the release ECO's pair, the one that release 1.2 ships: the
# ECO'd checks on its netlists and runs (it adds no register, so the scan
# chains are the squelch ECO's), the new cells within the ECO region, the
# re-assembled top, the kept wires, the cone of the squelched registers and
# the free spares, each with its failing input.
RELEASE_CHECK_VARS := PARTITION_SIM_NETLIST=build/str_partition_release/layout/final.v \
	PARTITION_SCAN_LOG=build/str_partition_eco/layout/6_eco.log \
	TOP_SIM_NETLIST=build/str_top_release/layout/final.v \
	FLAT_TOP_RUN=build/signoff/str_top_release FLAT_PARTITION_RUN=build/signoff/str_partition_release \
	FLAT_REPORT_DIR=build/flat_release T_ANTENNA=build/str_top_release/antenna \
	T_ANTENNA_GDS=build/str_top_release/layout/final.gds \
	CHECKED_PARTITION_LEF=build/str_partition_release/layout/str_partition.lef

check-floorplan-partition-release: build/str_partition_release/layout/final.def
	python3 scripts/check_floorplan.py --floorplan $(P_LAYOUT)/2_floorplan.def \
		--placed build/str_partition_release/layout/final.def --eco-cells u_squelch.

RELEASE_OWN_CHECKS := scan-shift-partition scan-shift-top reset-x-partition reset-x-top pin-table \
	check-floorplan-partition-release check-floorplan-top check-top-reassembly-release check-release \
	check-release-wires check-release-cone check-release-spares

own-checks-release:
	$(MAKE) --no-print-directory $(RELEASE_OWN_CHECKS) $(RELEASE_CHECK_VARS)

own-checks-faults-release:
	$(MAKE) --no-print-directory own-checks-faults release-check-fault release-wires-fault metal-cone-fault \
		release-spares-fault $(RELEASE_CHECK_VARS)

flat-timing-release:
	$(MAKE) --no-print-directory flat-timing $(RELEASE_CHECK_VARS)

flat-timing-fault-release:
	$(MAKE) --no-print-directory flat-timing-fault $(RELEASE_CHECK_VARS)

strict-antenna-top-release:
	$(MAKE) --no-print-directory strict-antenna-top $(RELEASE_CHECK_VARS)

.PHONY: check-floorplan-partition-release own-checks-release own-checks-faults-release flat-timing-release \
	flat-timing-fault-release strict-antenna-top-release
