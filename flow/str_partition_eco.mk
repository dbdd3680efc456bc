# str_partition ECO: the squelch added to the frozen routed partition, then
# its GDS and hand-off views

E_LAYOUT := build/str_partition_eco/layout
E_SETTINGS := $(P_FINISH_SETTINGS) flow/str_partition/eco_settings.tcl

# The ECO copies the squelch module as synthesized alone from the patched
# sources (flow/eco.mk).
SQUELCH_NETLIST := $(ECO_SQUELCH_SYNTH)/str_squelch.v

.PHONY: eco-partition check-eco-wires eco-wires-fault gds-partition-eco views-partition-eco picture-partition-eco

# ECO on the frozen routed database
# The edit and placement, the route of the touched and new nets with every
# other frozen wire held, the splice of their wires into the placed DEF,
# fill and report. The stage fails if an untouched frozen net's wire
# changed; 6_eco_wires.rpt lists every frozen net whose wire did.
E_SCRIPTS := flow/str_partition/eco.tcl flow/str_partition/eco_edit.tcl flow/str_partition/scan.tcl \
	flow/str_partition/eco_route.tcl flow/str_partition/eco_finish.tcl scripts/eco_wiring.py tools/hooks/eco_route.tcl

$(E_LAYOUT)/eco.key: $(P_LAYOUT)/final.def $(SQUELCH_NETLIST) FORCE
	@mkdir -p $(E_LAYOUT)
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(P_LAYOUT)/final.def $(SQUELCH_NETLIST) $(P_SDC) \
		$(P_COMMON) $(E_SETTINGS) $(E_SCRIPTS))

# $(call eco_wires,ECO DEF,REPORT,LOG)
eco_wires = python3 scripts/eco_wiring.py compare --frozen $(P_LAYOUT)/final.def --eco $(1) \
	--touched $(E_LAYOUT)/6_eco_touched.txt --report $(2) > $(3) 2>&1

$(E_LAYOUT)/final.def: $(E_LAYOUT)/eco.key
	$(call run_layout,flow/str_partition/eco.tcl,$(E_LAYOUT)/6_eco.log)
	$(call run_layout,flow/str_partition/eco_route.tcl,$(E_LAYOUT)/6_eco_route.log)
	python3 scripts/eco_wiring.py splice --placed $(E_LAYOUT)/6_eco_placed.def --routed $(E_LAYOUT)/6_eco_route.def \
		--output $(E_LAYOUT)/6_eco_routed.def > $(E_LAYOUT)/6_eco_splice.log 2>&1 || { cat $(E_LAYOUT)/6_eco_splice.log; exit 1; }
	$(call run_layout,flow/str_partition/eco_finish.tcl,$(E_LAYOUT)/6_eco_finish.log)
	@grep -hE '^(eco|scan):' $(E_LAYOUT)/6_eco.log $(E_LAYOUT)/6_eco_route.log $(E_LAYOUT)/6_eco_splice.log \
		$(E_LAYOUT)/6_eco_finish.log
	@$(call eco_wires,$@,$(E_LAYOUT)/6_eco_wires.rpt,$(E_LAYOUT)/6_eco_wires.log); status=$$?; \
		cat $(E_LAYOUT)/6_eco_wires.log; exit $$status

eco-partition: $(E_LAYOUT)/final.def

# The wire check alone, on the ECO's DEF as built
check-eco-wires: $(E_LAYOUT)/final.def
	@$(call eco_wires,$(E_LAYOUT)/final.def,$(E_LAYOUT)/6_eco_wires.rpt,$(E_LAYOUT)/6_eco_wires.log); status=$$?; \
		cat $(E_LAYOUT)/6_eco_wires.log; exit $$status

# The wire check must fail on a copy of the ECO's DEF in which one untouched
# frozen net starts one Metal2 pitch further east, and name exactly that
# net. net2687 is a reset net beside the read data gates that the router
# used to detour.
WIRE_FAULT_NET := net2687
WIRE_FAULTS := build/str_partition_eco/faults

eco-wires-fault: $(E_LAYOUT)/final.def
	@mkdir -p $(WIRE_FAULTS)
	@python3 tests/def_wire_fault.py --def $(E_LAYOUT)/final.def --net $(WIRE_FAULT_NET) --output $(WIRE_FAULTS)/final_moved.def
	@if $(call eco_wires,$(WIRE_FAULTS)/final_moved.def,$(WIRE_FAULTS)/wires.rpt,$(WIRE_FAULTS)/wires.log); then \
		echo "eco wires: $(WIRE_FAULT_NET) moved passed"; exit 1; fi
	@grep -qx 'eco: FAIL, untouched frozen nets with changed wires: $(WIRE_FAULT_NET)' $(WIRE_FAULTS)/wires.log || \
		{ cat $(WIRE_FAULTS)/wires.log; echo "eco wires: the failure does not name exactly $(WIRE_FAULT_NET)"; exit 1; }
	@echo "eco wires: $(WIRE_FAULT_NET) moved failed as it must"

# GDS, by the partition's merge
$(E_LAYOUT)/gds.key: $(E_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(E_LAYOUT)/final.def scripts/merge_gds.py $(P_LEFS) $(P_CELL_GDS) $(P_LAYER_MAP))

$(E_LAYOUT)/final.gds: $(E_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(E_LAYOUT)/final.def -rd out=$@ -rd top=str_partition \
		-rd lefs="$(P_LEFS)" -rd gds="$(P_CELL_GDS)" -rd map=$(P_LAYER_MAP) \
		> $(E_LAYOUT)/6_gds.log 2>&1 || { tail -n 30 $(E_LAYOUT)/6_gds.log; exit 1; }
	@grep -E '^gds:' $(E_LAYOUT)/6_gds.log

gds-partition-eco: $(E_LAYOUT)/final.gds

# timing views, one corner a session, and the abstract
E_VIEWS := $(foreach corner,$(P_VIEW_CORNERS),$(E_LAYOUT)/str_partition_$(corner).lib)

$(E_LAYOUT)/views.key: $(E_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(E_LAYOUT)/final.def $(P_SDC) \
		$(P_FINISH_SETTINGS) flow/str_partition/views.tcl)

$(E_LAYOUT)/str_partition_%.lib: $(E_LAYOUT)/views.key
	LAYOUT_DIR=$(E_LAYOUT) VIEW_CORNER=$* $(call run_layout,flow/str_partition/views.tcl,$(E_LAYOUT)/7_views_$*.log)
	@grep -E '^views:' $(E_LAYOUT)/7_views_$*.log

$(E_LAYOUT)/str_partition.lef: $(E_LAYOUT)/str_partition_slow.lib

views-partition-eco: $(E_VIEWS) $(E_LAYOUT)/str_partition.lef

# picture of the routed ECO
$(E_LAYOUT)/str_partition_eco.png: $(E_LAYOUT)/final.def flow/str_partition/picture.tcl
	LAYOUT_DIR=$(E_LAYOUT) STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
		flow/str_partition/picture.tcl > $(E_LAYOUT)/picture.log 2>&1 || { tail -n 30 $(E_LAYOUT)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

picture-partition-eco: $(E_LAYOUT)/str_partition_eco.png

# The README's picture of the ECO'd partition, committed with this rule
doc/images/str_partition_eco.png: $(E_LAYOUT)/final.def flow/str_partition/picture.tcl
	mkdir -p doc/images
	LAYOUT_DIR=$(E_LAYOUT) STAGE=final WIDTH=640 IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
		flow/str_partition/picture.tcl > $(E_LAYOUT)/readme_picture.log 2>&1 || { tail -n 30 $(E_LAYOUT)/readme_picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

readme-picture: doc/images/str_partition_eco.png
