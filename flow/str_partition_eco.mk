# str_partition ECO: the squelch added to the frozen routed partition, then
# its GDS and hand-off views

E_LAYOUT := build/str_partition_eco/layout
E_SETTINGS := $(P_FINISH_SETTINGS) flow/str_partition/eco_settings.tcl

# The ECO copies the squelch module as synthesized alone from the patched
# sources (flow/eco.mk).
SQUELCH_NETLIST := $(ECO_SQUELCH_SYNTH)/str_squelch.v

.PHONY: eco-partition gds-partition-eco views-partition-eco picture-partition-eco

# ECO on the frozen routed database
$(E_LAYOUT)/eco.key: $(P_LAYOUT)/final.def $(SQUELCH_NETLIST) FORCE
	@mkdir -p $(E_LAYOUT)
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(P_LAYOUT)/final.def $(SQUELCH_NETLIST) $(P_SDC) \
		$(P_COMMON) $(E_SETTINGS) flow/str_partition/eco.tcl flow/str_partition/eco_edit.tcl flow/str_partition/scan.tcl)

$(E_LAYOUT)/final.def: $(E_LAYOUT)/eco.key
	$(call run_layout,flow/str_partition/eco.tcl,$(E_LAYOUT)/6_eco.log)
	@grep -E '^(eco|scan):' $(E_LAYOUT)/6_eco.log

eco-partition: $(E_LAYOUT)/final.def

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
