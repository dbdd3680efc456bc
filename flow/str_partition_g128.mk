# str_partition 128 MHz grade: synthesis of the released function at the
# grade's period, then the released partition's stages with the grade's
# settings over them, to GDS and the hand-off views

G_P := build/str_partition_g128
G_P_SYNTH := $(G_P)/synth
G_P_LAYOUT := $(G_P)/layout
G_P_SDC := constraints/str_partition_g128.func.sdc
G_P_NETLIST := $(G_P_SYNTH)/str_partition.v
G_P_GRADE := flow/str_partition_g128/settings.tcl
G_P_GRADE_FILES := $(G_P_GRADE) flow/str_partition_g128/place_hook.tcl flow/str_partition_g128/clock_tree_hook.tcl \
	flow/common/macro_reads.tcl
G_P_SETTINGS := $(P_SETTINGS) $(G_P_GRADE_FILES)
G_P_FINISH_SETTINGS := $(P_FINISH_SETTINGS) $(G_P_GRADE_FILES)

# $(call run_grade_partition,SCRIPT,LOG)
run_grade_partition = GRADE_SETTINGS=$(G_P_GRADE) $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

.PHONY: synth-partition-g128 floorplan-partition-g128 place-partition-g128 cts-partition-g128 \
	route-partition-g128 gds-partition-g128 views-partition-g128 equiv-partition-g128

# synthesis of the RTL with both patches, as the metal-only and release
# ECOs' reference netlist, at the grade's period and the tool's high effort
# (plan, 128 MHz grade)
G_SYNTH_EFFORT := high
$(G_P_SYNTH).key: $(METAL_SRC)/applied FORCE
	@mkdir -p $(G_P)
	@$(call stage_key,$@,$(SYNTH_VERSION) effort=$(G_SYNTH_EFFORT),$(METAL_PARTITION_RTL) $(G_P_SDC) $(SYNTH_FILES))

$(G_P_NETLIST): $(G_P_SYNTH).key
	$(call synthesize,str_partition,$(G_P_SYNTH),$(G_P_SDC),$(METAL_PARTITION_RTL),,,,$(G_SYNTH_EFFORT))
	@python3 scripts/cell_summary.py $(G_P_SYNTH)/cells.txt $(G_P_SYNTH)/slack.txt | tee $(G_P_SYNTH)/summary.txt

synth-partition-g128: $(G_P_NETLIST)

# the synthesized netlist against the RTL
G_P_EQUIV := $(G_P)/equivalence

$(G_P_EQUIV)/synth.key: FORCE
	@mkdir -p $(G_P_EQUIV)
	@$(call stage_key,$@,$(EQUIV_VERSION) $(SYNTH_VERSION),$(G_P_NETLIST) $(METAL_PARTITION_RTL) $(EQUIV_FILES))

$(G_P_EQUIV)/synth/proved: $(G_P_EQUIV)/synth.key $(G_P_NETLIST)
	$(call equivalence,str_partition,$(G_P_EQUIV)/synth,$(G_P_NETLIST),$(METAL_PARTITION_RTL),$(G_P_SYNTH)/stages,clk,rst_n=0)
	@touch $@

equiv-partition-g128: $(G_P_EQUIV)/synth/proved

# floorplan: the released outline, pins, macros and grid
$(G_P_LAYOUT)/floorplan.key: $(G_P_NETLIST) FORCE
	@mkdir -p $(G_P_LAYOUT)
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_P_NETLIST) $(G_P_SDC) $(P_COMMON) $(G_P_SETTINGS) \
		flow/str_partition/floorplan.tcl flow/str_partition/scan.tcl flow/str_partition/pdn.tcl)

$(G_P_LAYOUT)/2_floorplan.def: $(G_P_LAYOUT)/floorplan.key
	$(call run_grade_partition,flow/str_partition/floorplan.tcl,$(G_P_LAYOUT)/2_floorplan.log)
	@grep -E '^(floorplan|pins|scan):' $(G_P_LAYOUT)/2_floorplan.log

floorplan-partition-g128: $(G_P_LAYOUT)/2_floorplan.def

# placement, with the memories' capture flops at their data pins
$(G_P_LAYOUT)/place.key: $(G_P_LAYOUT)/2_floorplan.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_P_LAYOUT)/2_floorplan.def $(G_P_SDC) $(P_COMMON) \
		$(G_P_SETTINGS) flow/str_partition/place.tcl flow/str_partition/scan.tcl flow/common/spares.tcl)

$(G_P_LAYOUT)/3_place.def: $(G_P_LAYOUT)/place.key
	$(call run_grade_partition,flow/str_partition/place.tcl,$(G_P_LAYOUT)/3_place.log)
	@grep -E '^(scan|place):|^Design area|Total  ' $(G_P_LAYOUT)/3_place.log

# The floorplan against the plan, and against the released floorplan:
# outline, rows, pins and macros as released.
# The grade's cells fill the released outline to more than its 52%: its
# first floorplan started at 53.2%. The bound of 55% leaves room for a
# later synthesis and fails a netlist that grew by a tenth.
G_P_RELEASED_FLOORPLAN := $(P_LAYOUT)/2_floorplan.def
G_P_UTILIZATION_MAX := 0.55

$(G_P_LAYOUT)/3_place.checked: $(G_P_LAYOUT)/3_place.def $(G_P_RELEASED_FLOORPLAN) scripts/check_floorplan.py \
		scripts/same_floorplan.py flow/common/die_plan.tcl
	python3 scripts/check_floorplan.py --floorplan $(G_P_LAYOUT)/2_floorplan.def --placed $(G_P_LAYOUT)/3_place.def \
		--limits signoff/str_partition_g128.limits.toml --utilization-max $(G_P_UTILIZATION_MAX)
	python3 scripts/same_floorplan.py --released $(G_P_RELEASED_FLOORPLAN) --grade $(G_P_LAYOUT)/2_floorplan.def
	@touch $@

check-floorplan-partition-g128: $(G_P_LAYOUT)/3_place.checked
place-partition-g128: $(G_P_LAYOUT)/3_place.checked
.PHONY: check-floorplan-partition-g128

# clock tree, with each memory clocked ahead of its capture flops, port
# buffers and timing repair
$(G_P_LAYOUT)/cts.key: $(G_P_LAYOUT)/3_place.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_P_LAYOUT)/3_place.def $(G_P_SDC) $(P_COMMON) \
		$(G_P_FINISH_SETTINGS) flow/str_partition/cts.tcl)

$(G_P_LAYOUT)/4_cts.def: $(G_P_LAYOUT)/cts.key
	$(call run_grade_partition,flow/str_partition/cts.tcl,$(G_P_LAYOUT)/4_cts.log)
	@grep -E '^(cts|macro_reads):|^Design area' $(G_P_LAYOUT)/4_cts.log

cts-partition-g128: $(G_P_LAYOUT)/4_cts.def

# global and detailed routing, hold on extracted wires, fill
$(G_P_LAYOUT)/route.key: $(G_P_LAYOUT)/4_cts.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_P_LAYOUT)/4_cts.def $(G_P_SDC) $(P_COMMON) \
		$(G_P_FINISH_SETTINGS) flow/str_partition/route.tcl tools/hooks/routed_repair.tcl)

$(G_P_LAYOUT)/final.def: $(G_P_LAYOUT)/route.key
	$(call run_grade_partition,flow/str_partition/route.tcl,$(G_P_LAYOUT)/5_route.log)
	@grep -E '^(route):|^Design area' $(G_P_LAYOUT)/5_route.log

route-partition-g128: $(G_P_LAYOUT)/final.def

# timing views, one corner a session, and the abstract
G_P_VIEWS := $(foreach corner,$(P_VIEW_CORNERS),$(G_P_LAYOUT)/str_partition_$(corner).lib)

$(G_P_LAYOUT)/views.key: $(G_P_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(G_P_LAYOUT)/final.def $(G_P_SDC) \
		$(G_P_FINISH_SETTINGS) flow/str_partition/views.tcl)

$(G_P_LAYOUT)/str_partition_%.lib: $(G_P_LAYOUT)/views.key
	VIEW_CORNER=$* $(call run_grade_partition,flow/str_partition/views.tcl,$(G_P_LAYOUT)/7_views_$*.log)
	@grep -E '^views:' $(G_P_LAYOUT)/7_views_$*.log

$(G_P_LAYOUT)/str_partition.lef: $(G_P_LAYOUT)/str_partition_slow.lib

views-partition-g128: $(G_P_VIEWS) $(G_P_LAYOUT)/str_partition.lef

# GDS
$(G_P_LAYOUT)/gds.key: $(G_P_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(G_P_LAYOUT)/final.def scripts/merge_gds.py $(P_LEFS) $(P_CELL_GDS) $(P_LAYER_MAP))

$(G_P_LAYOUT)/final.gds: $(G_P_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(G_P_LAYOUT)/final.def -rd out=$@ -rd top=str_partition \
		-rd lefs="$(P_LEFS)" -rd gds="$(P_CELL_GDS)" -rd map=$(P_LAYER_MAP) \
		> $(G_P_LAYOUT)/6_gds.log 2>&1 || { tail -n 30 $(G_P_LAYOUT)/6_gds.log; exit 1; }
	@grep -E '^gds:' $(G_P_LAYOUT)/6_gds.log

gds-partition-g128: $(G_P_LAYOUT)/final.gds

# The README's picture of the grade's routed partition, committed with
# this rule
doc/images/str_partition_g128_final.png: $(G_P_LAYOUT)/final.def flow/str_partition/picture.tcl
	mkdir -p doc/images
	LAYOUT_DIR=$(G_P_LAYOUT) STAGE=final WIDTH=640 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/str_partition/picture.tcl \
		> $(G_P_LAYOUT)/readme_picture.log 2>&1 || { tail -n 30 $(G_P_LAYOUT)/readme_picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }
