# str_top 128 MHz grade: synthesis at the grade's period against the
# grade's partition, then the released top's stages with the grade's
# settings over them, to GDS

G_T := build/str_top_g128
G_T_SYNTH := $(G_T)/synth
G_T_LAYOUT := $(G_T)/layout
G_T_SDC := constraints/str_top_g128.func.sdc
G_T_NETLIST := $(G_T_SYNTH)/str_top.v
G_T_RTL := $(shell python3 scripts/design_files.py designs/str_top_g128.json)
G_T_GRADE := flow/str_top_g128/settings.tcl
G_T_GRADE_FILES := $(G_T_GRADE) flow/str_top_g128/place_hook.tcl flow/str_top_g128/clock_tree_hook.tcl \
	flow/common/macro_reads.tcl
G_T_PARTITION_LEF := $(G_P_LAYOUT)/str_partition.lef
G_T_PARTITION_LIBS := $(sort $(G_P_VIEWS))

# $(call run_grade_top,SCRIPT,LOG)
run_grade_top = GRADE_SETTINGS=$(G_T_GRADE) $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

.PHONY: synth-top-g128 floorplan-top-g128 place-top-g128 cts-top-g128 route-top-g128 gds-top-g128 \
	check-floorplan-top-g128 pin-table-g128

# synthesis, with the grade's partition as a black box timed by its slow view
$(G_T_SYNTH).key: $(METAL_SRC)/applied $(G_P_LAYOUT)/str_partition_slow.lib FORCE
	@mkdir -p $(G_T)
	@$(call stage_key,$@,$(SYNTH_VERSION) names=$(T_ARRAY_NAMES),$(G_T_RTL) $(G_T_SDC) $(SYNTH_FILES) \
		$(G_P_LAYOUT)/str_partition_slow.lib)

$(G_T_NETLIST): $(G_T_SYNTH).key
	$(call synthesize,str_top,$(G_T_SYNTH),$(G_T_SDC),$(G_T_RTL),str_partition,$(G_P_LAYOUT)/str_partition_slow.lib,$(T_ARRAY_NAMES))
	@python3 scripts/cell_summary.py $(G_T_SYNTH)/cells.txt $(G_T_SYNTH)/slack.txt | tee $(G_T_SYNTH)/summary.txt

synth-top-g128: $(G_T_NETLIST)

# floorplan: the released die, partition places, banks, pins and grid
$(G_T_LAYOUT)/floorplan.key: $(G_T_NETLIST) $(G_T_PARTITION_LEF) FORCE
	@mkdir -p $(G_T_LAYOUT)
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_T_NETLIST) $(G_T_PARTITION_LEF) $(G_T_SDC) $(T_COMMON) \
		$(T_SETTINGS) $(G_T_GRADE_FILES) flow/str_top/floorplan.tcl flow/str_top/scan.tcl flow/str_top/pdn.tcl)

$(G_T_LAYOUT)/2_floorplan.def: $(G_T_LAYOUT)/floorplan.key
	$(call run_grade_top,flow/str_top/floorplan.tcl,$(G_T_LAYOUT)/2_floorplan.log)
	@grep -E '^(floorplan|pins|scan):' $(G_T_LAYOUT)/2_floorplan.log

floorplan-top-g128: $(G_T_LAYOUT)/2_floorplan.def

# placement, with the banks' capture flops at their data pins
$(G_T_LAYOUT)/place.key: $(G_T_LAYOUT)/2_floorplan.def $(G_T_PARTITION_LIBS) FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_T_LAYOUT)/2_floorplan.def $(G_T_SDC) $(T_COMMON) \
		$(T_SETTINGS) $(G_T_GRADE_FILES) flow/str_top/place.tcl flow/str_top/scan.tcl flow/str_top/crossing.tcl \
		flow/common/spares.tcl $(G_T_PARTITION_LIBS))

$(G_T_LAYOUT)/3_place.def: $(G_T_LAYOUT)/place.key
	$(call run_grade_top,flow/str_top/place.tcl,$(G_T_LAYOUT)/3_place.log)
	@grep -E '^(scan|place|macro_reads):|Total  ' $(G_T_LAYOUT)/3_place.log

place-top-g128: $(G_T_LAYOUT)/3_place.def

# clock tree, with each bank clocked ahead of its capture flops, and repair
$(G_T_LAYOUT)/cts.key: $(G_T_LAYOUT)/3_place.def $(G_T_PARTITION_LIBS) FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_T_LAYOUT)/3_place.def $(G_T_SDC) $(T_COMMON) \
		$(T_CTS_SETTINGS) $(G_T_GRADE_FILES) flow/str_top/cts.tcl $(G_T_PARTITION_LIBS))

$(G_T_LAYOUT)/4_cts.def: $(G_T_LAYOUT)/cts.key
	$(call run_grade_top,flow/str_top/cts.tcl,$(G_T_LAYOUT)/4_cts.log)
	@grep -E '^(cts|macro_reads):|^Design area' $(G_T_LAYOUT)/4_cts.log

cts-top-g128: $(G_T_LAYOUT)/4_cts.def

# antenna diodes, global and detailed routing, fill
$(G_T_LAYOUT)/route.key: $(G_T_LAYOUT)/4_cts.def $(G_T_PARTITION_LIBS) FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_T_LAYOUT)/4_cts.def $(G_T_SDC) $(T_COMMON) \
		$(T_ROUTE_SETTINGS) $(G_T_GRADE_FILES) flow/str_top/route.tcl flow/str_top/crossing.tcl $(G_T_PARTITION_LIBS))

$(G_T_LAYOUT)/5_route.def: $(G_T_LAYOUT)/route.key
	$(call run_grade_top,flow/str_top/route.tcl,$(G_T_LAYOUT)/5_route.log)
	@grep -E '^(route):|^Design area' $(G_T_LAYOUT)/5_route.log

# ECO on the routed database: port and bank pin hold
$(G_T_LAYOUT)/eco.key: $(G_T_LAYOUT)/5_route.def $(G_T_PARTITION_LIBS) FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_T_LAYOUT)/5_route.def $(G_T_SDC) $(T_COMMON) \
		$(T_ECO_SETTINGS) $(G_T_GRADE_FILES) flow/str_top/eco.tcl $(G_T_PARTITION_LIBS))

$(G_T_LAYOUT)/final.def: $(G_T_LAYOUT)/eco.key
	$(call run_grade_top,flow/str_top/eco.tcl,$(G_T_LAYOUT)/6_eco.log)
	@grep -E '^eco:' $(G_T_LAYOUT)/6_eco.log

route-top-g128: $(G_T_LAYOUT)/final.def

# GDS, with the grade partition's own GDS
G_T_PARTITION_GDS := $(G_P_LAYOUT)/final.gds
G_T_LEFS := $(filter-out $(T_PARTITION_LEF),$(T_LEFS)) $(G_T_PARTITION_LEF)
G_T_CELL_GDS := $(G_T_PARTITION_GDS) $(filter-out $(T_PARTITION_GDS),$(T_CELL_GDS))

$(G_T_LAYOUT)/gds.key: $(G_T_LAYOUT)/final.def $(G_T_PARTITION_GDS) FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(G_T_LAYOUT)/final.def scripts/merge_gds.py $(G_T_LEFS) $(G_T_CELL_GDS) $(T_LAYER_MAP))

$(G_T_LAYOUT)/final.gds: $(G_T_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(G_T_LAYOUT)/final.def -rd out=$@ -rd top=str_top \
		-rd lefs="$(G_T_LEFS)" -rd gds="$(G_T_CELL_GDS)" -rd map=$(T_LAYER_MAP) \
		> $(G_T_LAYOUT)/7_gds.log 2>&1 || { tail -n 30 $(G_T_LAYOUT)/7_gds.log; exit 1; }
	@grep -E '^gds:' $(G_T_LAYOUT)/7_gds.log

gds-top-g128: $(G_T_LAYOUT)/final.gds

# The floorplan against the plan and against the released top's: die,
# rows, pins, partitions, banks and grid as released. The west-edge pins
# keep the order frozen at RTL freeze.
check-floorplan-top-g128: $(G_T_LAYOUT)/2_floorplan.def $(G_T_LAYOUT)/final.def $(T_LAYOUT)/2_floorplan.def
	python3 scripts/check_top_floorplan.py --partition-lef $(G_T_PARTITION_LEF) \
		--floorplan $(G_T_LAYOUT)/2_floorplan.def --placed $(G_T_LAYOUT)/final.def
	python3 scripts/same_floorplan.py --released $(T_LAYOUT)/2_floorplan.def --grade $(G_T_LAYOUT)/2_floorplan.def

pin-table-g128: $(G_T_LAYOUT)/final.def
	python3 scripts/pin_table.py $(G_T_LAYOUT)/final.def --csv $(G_T)/pins.csv --frozen $(T_FROZEN_PINS)

# The README's picture of the grade's routed top, committed with this rule
doc/images/str_top_g128_final.png: $(G_T_LAYOUT)/final.def flow/str_top/picture.tcl
	mkdir -p doc/images
	GRADE_SETTINGS=$(G_T_GRADE) STAGE=final WIDTH=640 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/str_top/picture.tcl \
		> $(G_T_LAYOUT)/readme_final_picture.log 2>&1 || { tail -n 30 $(G_T_LAYOUT)/readme_final_picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

# Memory reads of the grade pair, on the sign-off runs' layouts and
# parasitics: each read data pin drives one flop within 50 um, each
# two-port memory is clocked no later than its earliest capture flop at both
# corners, and every memory's inputs keep 1 ns of setup slack. 50 um of
# wire is under 10 fF, about 0.01 ns on a memory's output. The released
# pair, whose partition reads its memories through buffers and from flops
# up to 166 um away, must fail it.
MACRO_READ_REACH := 50
MACRO_INPUT_MIN := 1.0
TWO_PORT := RM_IHPSG13_2P_512x32_c2_bm_bist
G_P_MEMORIES := $(TWO_PORT) RM_IHPSG13_1P_256x64_c2_bm_bist
G_T_MEMORIES := $(TWO_PORT)

# $(call macro_reads,RUN,SDC,MEMORIES,LOG[,PARTITION RUN])
macro_reads = READS_DEF=$(1)/layout/final.def READS_SPEF_slow=$(1)/parasitics/slow_1p08V_125C.spef \
	READS_SPEF_fast=$(1)/parasitics/fast_1p32V_m40C.spef READS_SDC=$(2) READS_MEMORIES="$(3)" \
	READS_EARLY_MEMORIES="$(TWO_PORT)" READS_REACH_UM=$(MACRO_READ_REACH) READS_INPUT_MIN_NS=$(MACRO_INPUT_MIN) \
	$(if $(5),READS_BLOCK_LEF=$(5)/str_partition.lef READS_BLOCK_LIB_slow=$(5)/str_partition_slow.lib \
		READS_BLOCK_LIB_fast=$(5)/str_partition_fast.lib) \
	$(PNR_RUN) flow/common/check_macro_reads.tcl > $(4) 2>&1; status=$$?; grep -E '^check_macro_reads: (FAIL|PASS|.*worst read)' $(4); \
	grep -q '^check_macro_reads: PASS' $(4) && [ $$status -eq 0 ]

check-macro-reads-g128:
	@mkdir -p $(G_P) $(G_T)
	@$(call macro_reads,build/signoff/str_partition_g128,$(G_P_SDC),$(G_P_MEMORIES),$(G_P)/macro_reads.log)
	@$(call macro_reads,build/signoff/str_top_g128,$(G_T_SDC),$(G_T_MEMORIES),$(G_T)/macro_reads.log,$(G_P_LAYOUT))

macro-reads-fault:
	@mkdir -p $(G_P)
	@if $(call macro_reads,build/signoff/str_partition_release,$(P_SDC),$(G_P_MEMORIES),$(G_P)/macro_reads_fault.log); then \
		echo "check_macro_reads: the released partition passed, the check is broken"; exit 1; fi
	@grep -q "not a flop's D pin" $(G_P)/macro_reads_fault.log && grep -q "um away" $(G_P)/macro_reads_fault.log || \
		{ echo "check_macro_reads: the released partition failed for another reason, see $(G_P)/macro_reads_fault.log"; exit 1; }
	@echo "check_macro_reads: the released partition fails on its buffered and distant reads, as it must"

# Own checks of the grade pair, as for the released pair: scan shift and
# reset on the grade's netlists, the pins and floorplans against the
# released ones, the memory reads, flat timing and the strict antenna deck,
# each with its failing input.
G128_CHECK_VARS := PARTITION_SIM_NETLIST=$(G_P_LAYOUT)/final.v PARTITION_SCAN_LOG=$(G_P_LAYOUT)/3_place.log \
	TOP_SIM_NETLIST=$(G_T_LAYOUT)/final.v TOP_SCAN_LOG=$(G_T_LAYOUT)/3_place.log \
	FLAT_TOP_RUN=build/signoff/str_top_g128 FLAT_PARTITION_RUN=build/signoff/str_partition_g128 \
	FLAT_REPORT_DIR=build/flat_g128 FLAT_FUNC_SDC=$(G_T_SDC) \
	T_ANTENNA=$(G_T)/antenna T_ANTENNA_GDS=$(G_T_LAYOUT)/final.gds
G128_OWN_CHECKS := scan-shift-partition scan-shift-top reset-x-partition reset-x-top pin-table-g128 \
	check-floorplan-partition-g128 check-floorplan-top-g128 check-macro-reads-g128

own-checks-g128:
	$(MAKE) --no-print-directory $(G128_OWN_CHECKS) $(G128_CHECK_VARS)

own-checks-faults-g128:
	$(MAKE) --no-print-directory own-checks-faults macro-reads-fault $(G128_CHECK_VARS)

flat-timing-g128:
	$(MAKE) --no-print-directory flat-timing $(G128_CHECK_VARS)

flat-timing-fault-g128:
	$(MAKE) --no-print-directory flat-timing-fault $(G128_CHECK_VARS) \
		FLAT_FAULTS="flat_half_period_g128:setup flat_partition_slow:clock_offset"

strict-antenna-top-g128:
	$(MAKE) --no-print-directory strict-antenna-top $(G128_CHECK_VARS)

.PHONY: check-macro-reads-g128 macro-reads-fault own-checks-g128 own-checks-faults-g128 flat-timing-g128 \
	flat-timing-fault-g128 strict-antenna-top-g128

# Worst path of each class with its clock arrivals, for the run records,
# from the sign-off runs of the grade pair and of the released pair
PATH_CLASSES := build/path_classes

# $(call path_classes,RUN,SDC,LEVEL,NAME[,PARTITION LAYOUT])
path_classes = CLASSES_DEF=$(1)/layout/final.def CLASSES_SPEF_slow=$(1)/parasitics/slow_1p08V_125C.spef \
	CLASSES_SPEF_fast=$(1)/parasitics/fast_1p32V_m40C.spef CLASSES_SDC=$(2) CLASSES_LEVEL=$(3) \
	CLASSES_OUTPUT=$(PATH_CLASSES)/$(4).csv \
	$(if $(5),CLASSES_BLOCK_LEF=$(5)/str_partition.lef CLASSES_BLOCK_LIB_slow=$(5)/str_partition_slow.lib \
		CLASSES_BLOCK_LIB_fast=$(5)/str_partition_fast.lib) \
	$(PNR_RUN) flow/common/path_classes.tcl > $(PATH_CLASSES)/$(4).log 2>&1 || { tail -n 20 $(PATH_CLASSES)/$(4).log; exit 1; }; \
	grep '^path_classes:' $(PATH_CLASSES)/$(4).log

path-classes:
	@mkdir -p $(PATH_CLASSES)
	@$(call path_classes,build/signoff/str_partition_g128,$(G_P_SDC),partition,str_partition_g128)
	@$(call path_classes,build/signoff/str_top_g128,$(G_T_SDC),top,str_top_g128,$(G_P_LAYOUT))
	@$(call path_classes,build/signoff/str_partition_release,$(P_SDC),partition,str_partition_release)
	@$(call path_classes,build/signoff/str_top_release,$(T_SDC),top,str_top_release,build/str_partition_release/layout)

.PHONY: path-classes
