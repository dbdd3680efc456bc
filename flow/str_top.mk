# str_top layout through global placement

T_LAYOUT := build/str_top/layout
T_NETLIST := build/str_top/synth/str_top.v
T_PARTITION_LEF := build/str_partition/layout/str_partition.lef
# The partition's views, in the order that the stage keys list them
T_PARTITION_LIBS := $(sort $(P_VIEWS))
T_COMMON := flow/common/libraries.tcl flow/common/parasitics.tcl flow/common/tracks.tcl flow/common/die_plan.tcl
T_SETTINGS := flow/str_top/settings.tcl
OPENROAD ?= openroad
run_layout ?= $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

.PHONY: floorplan-top place-top

# The partition's abstract is written with its placement.
$(T_PARTITION_LEF):
	$(MAKE) place-partition

# floorplan, scan flops and power grid
$(T_LAYOUT)/floorplan.key: $(T_NETLIST) $(T_PARTITION_LEF) FORCE
	@mkdir -p $(T_LAYOUT)
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(T_NETLIST) $(T_PARTITION_LEF) $(T_SDC) $(T_COMMON) \
		$(T_SETTINGS) flow/str_top/floorplan.tcl flow/str_top/scan.tcl flow/str_top/pdn.tcl)

$(T_LAYOUT)/2_floorplan.def: $(T_LAYOUT)/floorplan.key
	$(call run_layout,flow/str_top/floorplan.tcl,$(T_LAYOUT)/2_floorplan.log)
	@grep -E '^(floorplan|pins|scan):' $(T_LAYOUT)/2_floorplan.log

# global placement, scan chains and the placement report
$(T_LAYOUT)/place.key: $(T_LAYOUT)/2_floorplan.def $(T_PARTITION_LIBS) FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(T_LAYOUT)/2_floorplan.def $(T_SDC) $(T_COMMON) \
		$(T_SETTINGS) flow/str_top/place.tcl flow/str_top/scan.tcl flow/str_top/crossing.tcl flow/common/spares.tcl \
		$(T_PARTITION_LIBS))

$(T_LAYOUT)/3_place.def: $(T_LAYOUT)/place.key
	$(call run_layout,flow/str_top/place.tcl,$(T_LAYOUT)/3_place.log)
	@grep -E '^(scan|place):|Total  ' $(T_LAYOUT)/3_place.log

# pictures of each stage
build/str_top/%.png: $(T_LAYOUT)/%.def flow/str_top/picture.tcl
	STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/str_top/picture.tcl \
		> $(T_LAYOUT)/$*_picture.log 2>&1 || { tail -n 30 $(T_LAYOUT)/$*_picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

floorplan-top: $(T_LAYOUT)/2_floorplan.def
place-top: $(T_LAYOUT)/3_place.def build/str_top/3_place.png

# The README's picture of the placed top, committed with this rule
doc/images/str_top_place.png: $(T_LAYOUT)/3_place.def flow/str_top/picture.tcl
	mkdir -p doc/images
	STAGE=3_place WIDTH=640 IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/str_top/picture.tcl \
		> $(T_LAYOUT)/readme_picture.log 2>&1 || { tail -n 30 $(T_LAYOUT)/readme_picture.log; exit 1; }

# and of the routed top
doc/images/str_top_final.png: $(T_LAYOUT)/final.def flow/str_top/picture.tcl
	mkdir -p doc/images
	STAGE=final WIDTH=640 IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/str_top/picture.tcl \
		> $(T_LAYOUT)/readme_final_picture.log 2>&1 || { tail -n 30 $(T_LAYOUT)/readme_final_picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

readme-picture: doc/images/str_top_place.png doc/images/str_top_final.png doc/images/str_partition_final.png
.PHONY: readme-picture

# clock tree and timing repair
T_CTS_SETTINGS := $(T_SETTINGS) flow/str_top/cts_settings.tcl

$(T_LAYOUT)/cts.key: $(T_LAYOUT)/3_place.def $(T_PARTITION_LIBS) FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(T_LAYOUT)/3_place.def $(T_SDC) $(T_COMMON) \
		$(T_CTS_SETTINGS) flow/str_top/cts.tcl $(T_PARTITION_LIBS))

$(T_LAYOUT)/4_cts.def: $(T_LAYOUT)/cts.key
	$(call run_layout,flow/str_top/cts.tcl,$(T_LAYOUT)/4_cts.log)
	@grep -E '^(cts):|^Design area' $(T_LAYOUT)/4_cts.log

cts-top: $(T_LAYOUT)/4_cts.def
.PHONY: cts-top

# antenna diodes, global and detailed routing, fill
T_ROUTE_SETTINGS := $(T_CTS_SETTINGS) flow/str_top/route_settings.tcl tools/hooks/routed_repair.tcl

$(T_LAYOUT)/route.key: $(T_LAYOUT)/4_cts.def $(T_PARTITION_LIBS) FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(T_LAYOUT)/4_cts.def $(T_SDC) $(T_COMMON) \
		$(T_ROUTE_SETTINGS) flow/str_top/route.tcl flow/str_top/crossing.tcl $(T_PARTITION_LIBS))

$(T_LAYOUT)/5_route.def: $(T_LAYOUT)/route.key
	$(call run_layout,flow/str_top/route.tcl,$(T_LAYOUT)/5_route.log)
	@grep -E '^(route):|^Design area' $(T_LAYOUT)/5_route.log

# ECO on the routed database: delay cells for port hold
T_ECO_SETTINGS := $(T_ROUTE_SETTINGS) flow/str_top/eco_settings.tcl

$(T_LAYOUT)/eco.key: $(T_LAYOUT)/5_route.def $(T_PARTITION_LIBS) FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(T_LAYOUT)/5_route.def $(T_SDC) $(T_COMMON) \
		$(T_ECO_SETTINGS) flow/str_top/eco.tcl $(T_PARTITION_LIBS))

$(T_LAYOUT)/final.def: $(T_LAYOUT)/eco.key
	$(call run_layout,flow/str_top/eco.tcl,$(T_LAYOUT)/6_eco.log)
	@grep -E '^eco:' $(T_LAYOUT)/6_eco.log

route-top: $(T_LAYOUT)/final.def
.PHONY: route-top

# GDS: the routed DEF with the kit's layouts of its cells and banks, and the
# partitions' own GDS
T_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist
T_PARTITION_GDS := build/str_partition/layout/final.gds
T_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(T_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef) $(T_PARTITION_LEF)
# The partition's GDS comes first, so that the cells that it shares with
# the top are taken once, from it, rather than twice under new names.
T_CELL_GDS := $(T_PARTITION_GDS) $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(T_SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
T_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KLAYOUT ?= klayout

$(T_LAYOUT)/gds.key: $(T_LAYOUT)/final.def $(T_PARTITION_GDS) FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(T_LAYOUT)/final.def scripts/merge_gds.py $(T_LEFS) $(T_CELL_GDS) $(T_LAYER_MAP))

$(T_LAYOUT)/final.gds: $(T_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(T_LAYOUT)/final.def -rd out=$@ -rd top=str_top \
		-rd lefs="$(T_LEFS)" -rd gds="$(T_CELL_GDS)" -rd map=$(T_LAYER_MAP) \
		> $(T_LAYOUT)/7_gds.log 2>&1 || { tail -n 30 $(T_LAYOUT)/7_gds.log; exit 1; }
	@grep -E '^gds:' $(T_LAYOUT)/7_gds.log

gds-top: $(T_LAYOUT)/final.gds
.PHONY: gds-top

# West-edge pins, checked against the order frozen at RTL freeze. The
# frozen table is written by freeze-pins, which is run only to change it.
T_FROZEN_PINS := doc/str_top_pins.csv

pin-table: $(T_LAYOUT)/final.def
	python3 scripts/pin_table.py $(T_LAYOUT)/final.def --csv build/str_top/pins.csv --frozen $(T_FROZEN_PINS)

freeze-pins: $(T_LAYOUT)/final.def
	python3 scripts/pin_table.py $(T_LAYOUT)/final.def --csv $(T_FROZEN_PINS)

.PHONY: pin-table freeze-pins

# Antennas in the assembled GDS by a stricter copy of the kit's deck, which
# counts a diode only where the driver's own metal reaches it. The kit's
# deck passes nets that only a higher metal joins to their diode, and the
# partitions' abstracts carry no antenna areas. About 20 minutes.
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
T_ANTENNA ?= build/str_top/antenna
T_ANTENNA_GDS ?= $(T_LAYOUT)/final.gds

strict-antenna-top: $(T_ANTENNA_GDS)
	@mkdir -p $(T_ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" $(KIT_ANTENNA_DECK) > $(T_ANTENNA)/strict.drc
	$(KLAYOUT) -b -r $(T_ANTENNA)/strict.drc -rd input=$(T_ANTENNA_GDS) -rd topcell=str_top \
		-rd report=$(CURDIR)/$(T_ANTENNA)/antenna.lyrdb > $(T_ANTENNA)/antenna.log 2>&1 || { tail -n 20 $(T_ANTENNA)/antenna.log; exit 1; }
	python3 scripts/marker_count.py $(T_ANTENNA)/antenna.lyrdb --label strict_antenna

.PHONY: strict-antenna-top

# The top's floorplan against the plan: partitions in their corners and
# orientations, channels, banks in the spine, and the spine's utilization.
CHECKED_PARTITION_LEF ?= $(T_PARTITION_LEF)

check-floorplan-top: $(T_LAYOUT)/2_floorplan.def $(T_LAYOUT)/final.def
	python3 scripts/check_top_floorplan.py --partition-lef $(CHECKED_PARTITION_LEF) \
		--floorplan $(T_LAYOUT)/2_floorplan.def --placed $(T_LAYOUT)/final.def

.PHONY: check-floorplan-top
