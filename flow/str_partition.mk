# str_partition layout, from the floorplan to GDS and the hand-off views

P_LAYOUT := build/str_partition/layout
P_NETLIST := build/str_partition/synth/str_partition.v
P_COMMON := flow/common/libraries.tcl flow/common/parasitics.tcl flow/common/tracks.tcl flow/common/die_plan.tcl
P_SETTINGS := flow/str_partition/settings.tcl
P_FINISH_SETTINGS := $(P_SETTINGS) flow/str_partition/finish_settings.tcl
OPENROAD ?= openroad

.PHONY: floorplan-partition place-partition check-floorplan-partition picture-partition \
	cts-partition route-partition gds-partition views-partition

# run_layout = $(call run_layout,SCRIPT,LOG)
run_layout = $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# floorplan, scan flops and power grid
$(P_LAYOUT)/floorplan.key: $(P_NETLIST) FORCE
	@mkdir -p $(P_LAYOUT)
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(P_NETLIST) $(P_SDC) $(P_COMMON) $(P_SETTINGS) \
		flow/str_partition/floorplan.tcl flow/str_partition/scan.tcl flow/str_partition/pdn.tcl)

$(P_LAYOUT)/2_floorplan.def: $(P_LAYOUT)/floorplan.key
	$(call run_layout,flow/str_partition/floorplan.tcl,$(P_LAYOUT)/2_floorplan.log)
	@grep -E '^(floorplan|pins|scan):' $(P_LAYOUT)/2_floorplan.log

floorplan-partition: $(P_LAYOUT)/2_floorplan.def

# global placement, scan chains, placement report and abstract
$(P_LAYOUT)/place.key: $(P_LAYOUT)/2_floorplan.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(P_LAYOUT)/2_floorplan.def $(P_SDC) $(P_COMMON) \
		$(P_SETTINGS) flow/str_partition/place.tcl flow/str_partition/scan.tcl flow/common/spares.tcl)

$(P_LAYOUT)/3_place.def: $(P_LAYOUT)/place.key
	$(call run_layout,flow/str_partition/place.tcl,$(P_LAYOUT)/3_place.log)
	@grep -E '^(scan|place):|^Design area|Total  ' $(P_LAYOUT)/3_place.log

# floorplan and scan targets, held on every placement
# The released outline holds the squelch's cells as well, which start it at
# 53.0%, over the plan's 52%. The bound of 54% fails a netlist that grew by
# a fiftieth.
P_UTILIZATION_MAX := 0.54

$(P_LAYOUT)/3_place.checked: $(P_LAYOUT)/3_place.def scripts/check_floorplan.py flow/common/die_plan.tcl
	python3 scripts/check_floorplan.py --floorplan $(P_LAYOUT)/2_floorplan.def --placed $(P_LAYOUT)/3_place.def \
		--utilization-max $(P_UTILIZATION_MAX)
	@touch $@

check-floorplan-partition: $(P_LAYOUT)/3_place.checked
place-partition: $(P_LAYOUT)/3_place.checked

# picture of the placement
$(P_LAYOUT)/str_partition_place.png: $(P_LAYOUT)/3_place.def flow/str_partition/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/str_partition/picture.tcl \
		> $(P_LAYOUT)/picture.log 2>&1 || { tail -n 30 $(P_LAYOUT)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

picture-partition: $(P_LAYOUT)/str_partition_place.png

# The README's picture of the routed partition, committed with this rule
doc/images/str_partition_final.png: $(P_LAYOUT)/final.def flow/str_partition/picture.tcl
	mkdir -p doc/images
	STAGE=final WIDTH=640 IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/str_partition/picture.tcl \
		> $(P_LAYOUT)/readme_picture.log 2>&1 || { tail -n 30 $(P_LAYOUT)/readme_picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

# clock tree, port buffers and timing repair
$(P_LAYOUT)/cts.key: $(P_LAYOUT)/3_place.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(P_LAYOUT)/3_place.def $(P_SDC) $(P_COMMON) \
		$(P_FINISH_SETTINGS) flow/str_partition/cts.tcl)

$(P_LAYOUT)/4_cts.def: $(P_LAYOUT)/cts.key
	$(call run_layout,flow/str_partition/cts.tcl,$(P_LAYOUT)/4_cts.log)
	@grep -E '^(cts):|^Design area' $(P_LAYOUT)/4_cts.log

cts-partition: $(P_LAYOUT)/4_cts.def

# global and detailed routing, fill
$(P_LAYOUT)/route.key: $(P_LAYOUT)/4_cts.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(P_LAYOUT)/4_cts.def $(P_SDC) $(P_COMMON) \
		$(P_FINISH_SETTINGS) flow/str_partition/route.tcl tools/hooks/routed_repair.tcl)

$(P_LAYOUT)/final.def: $(P_LAYOUT)/route.key
	$(call run_layout,flow/str_partition/route.tcl,$(P_LAYOUT)/5_route.log)
	@grep -E '^(route):|^Design area' $(P_LAYOUT)/5_route.log

route-partition: $(P_LAYOUT)/final.def

# timing views, one corner a session, and the abstract
P_VIEW_CORNERS := slow typ fast
P_VIEWS := $(foreach corner,$(P_VIEW_CORNERS),$(P_LAYOUT)/str_partition_$(corner).lib)

$(P_LAYOUT)/views.key: $(P_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(P_LAYOUT)/final.def $(P_SDC) \
		$(P_FINISH_SETTINGS) flow/str_partition/views.tcl)

$(P_LAYOUT)/str_partition_%.lib: $(P_LAYOUT)/views.key
	VIEW_CORNER=$* $(call run_layout,flow/str_partition/views.tcl,$(P_LAYOUT)/7_views_$*.log)
	@grep -E '^views:' $(P_LAYOUT)/7_views_$*.log

# the abstract comes with the slow view
$(P_LAYOUT)/str_partition.lef: $(P_LAYOUT)/str_partition_slow.lib

views-partition: $(P_VIEWS) $(P_LAYOUT)/str_partition.lef

# GDS: the routed DEF with the kit's layouts of its cells and SRAMs
KLAYOUT ?= klayout
P_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
P_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(P_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
P_CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(P_SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
P_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

KLAYOUT_VERSION = $(shell $(KLAYOUT) -v 2>&1 | head -n 1)

$(P_LAYOUT)/gds.key: $(P_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(P_LAYOUT)/final.def scripts/merge_gds.py $(P_LEFS) $(P_CELL_GDS) $(P_LAYER_MAP))

$(P_LAYOUT)/final.gds: $(P_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(P_LAYOUT)/final.def -rd out=$@ -rd top=str_partition \
		-rd lefs="$(P_LEFS)" -rd gds="$(P_CELL_GDS)" -rd map=$(P_LAYER_MAP) \
		> $(P_LAYOUT)/6_gds.log 2>&1 || { tail -n 30 $(P_LAYOUT)/6_gds.log; exit 1; }
	@grep -E '^gds:' $(P_LAYOUT)/6_gds.log

gds-partition: $(P_LAYOUT)/final.gds

# Maps of the spare groups of both levels, committed with this rule
SPARE_BLOCKS := --block RM_IHPSG13_1P_256x64_c2_bm_bist=784.48x118.78 --block RM_IHPSG13_2P_512x32_c2_bm_bist=685.49x219.77 \
	--block str_partition=1685.76x842.94

doc/images/str_partition_spares.svg: $(P_LAYOUT)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $(P_LAYOUT)/final.def $(SPARE_BLOCKS) --title str_partition --output $@

doc/images/str_top_spares.svg: build/str_top/layout/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def build/str_top/layout/final.def $(SPARE_BLOCKS) --title str_top --output $@

spare-maps: doc/images/str_partition_spares.svg doc/images/str_top_spares.svg
.PHONY: spare-maps
