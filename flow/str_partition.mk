# str_partition layout through global placement

P_LAYOUT := build/str_partition/layout
P_NETLIST := build/str_partition/synth/str_partition.v
P_COMMON := flow/common/libraries.tcl flow/common/parasitics.tcl flow/common/tracks.tcl flow/common/die_plan.tcl
P_SETTINGS := flow/str_partition/settings.tcl
OPENROAD ?= openroad

.PHONY: floorplan-partition place-partition check-floorplan-partition picture-partition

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
		$(P_SETTINGS) flow/str_partition/place.tcl flow/str_partition/scan.tcl)

$(P_LAYOUT)/3_place.def: $(P_LAYOUT)/place.key
	$(call run_layout,flow/str_partition/place.tcl,$(P_LAYOUT)/3_place.log)
	@grep -E '^(scan|place):|^Design area|Total  ' $(P_LAYOUT)/3_place.log

# floorplan and scan targets, held on every placement
$(P_LAYOUT)/3_place.checked: $(P_LAYOUT)/3_place.def scripts/check_floorplan.py flow/common/die_plan.tcl
	python3 scripts/check_floorplan.py --floorplan $(P_LAYOUT)/2_floorplan.def --placed $(P_LAYOUT)/3_place.def
	@touch $@

check-floorplan-partition: $(P_LAYOUT)/3_place.checked
place-partition: $(P_LAYOUT)/3_place.checked

# picture of the placement
$(P_LAYOUT)/str_partition_place.png: $(P_LAYOUT)/3_place.def flow/str_partition/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/str_partition/picture.tcl \
		> $(P_LAYOUT)/picture.log 2>&1 || { tail -n 30 $(P_LAYOUT)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

picture-partition: $(P_LAYOUT)/str_partition_place.png
