# str_partition metal-only ECO: the release at half the threshold wired
# onto spare cells of the squelch ECO's routed partition, then its GDS, the
# mask comparison below Metal1 and the hand-off views

M_LAYOUT := build/str_partition_metal/layout
M_PATCH := build/str_partition_metal/patch
M_START := build/str_partition_eco/layout
M_SETTINGS := $(E_SETTINGS) flow/str_partition/metal_settings.tcl

# The stage starts from the squelch ECO's layout as built: its files are
# stamped, not made, so a rebuild here never reroutes the squelch ECO.
M_START_FILES := $(M_START)/final.def $(M_START)/final.odb $(M_START)/final.v $(M_START)/final_slow.spef

# the spare kinds, as the spare plan places them
M_SPARE_CELLS := $(shell awk '/^set spare_group/ { inside = 1; next } inside && /^}/ { inside = 0 } inside { print $$2 }' \
	flow/common/spares.tcl)

# kit Liberty for the cells' functions in the cone simulation
M_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: synth-patch-metal ports-metal eco-metal-partition check-metal-wires check-metal-cone metal-cone-fault \
	gds-partition-metal masks-partition-metal masks-partition-metal-fault views-partition-metal synth-partition-metal

# patch synthesis
# The difference to the squelch ECO's netlist, onto the spare kinds alone,
# with the compare's picks kept as one multiplexer each.
M_PATCH_RTL := eco/str_squelch_release_patch.sv eco/str_release_pick.sv

$(M_PATCH).key: FORCE
	@mkdir -p $(M_PATCH)
	@$(call stage_key,$@,$(SYNTH_VERSION) cells=$(M_SPARE_CELLS),$(M_PATCH_RTL) tools/synth_cells.tcl tools/tools.mk)

$(M_PATCH)/str_squelch_release_patch.v: $(M_PATCH).key
	$(call synthesize_cells,str_squelch_release_patch,$(M_PATCH),$(M_SPARE_CELLS),str_release_pick,$(M_PATCH_RTL))
	@grep -h 'synth_cells.tcl:' $(M_PATCH)/synth.log

synth-patch-metal: $(M_PATCH)/str_squelch_release_patch.v

# The patch's inputs and the pin its output takes over, found in the start
# netlist by random simulation of the squelch's cone against the rule.
# Each chosen net must have room for the patch's pins on it within the
# kit's fanout limit of 8.
$(M_PATCH)/ports.key: $(M_PATCH)/str_squelch_release_patch.v FORCE
	@mkdir -p $(M_PATCH)
	@$(call stage_key,$@,fanout=8,$(M_START)/final.v eco/str_squelch_release_patch.sv \
		$(M_PATCH)/str_squelch_release_patch.v scripts/eco_cone.py $(M_CELL_LIB))

$(M_PATCH)/ports.tsv: $(M_PATCH)/ports.key
	python3 scripts/eco_cone.py ports --netlist $(M_START)/final.v --liberty $(M_CELL_LIB) \
		--patch eco/str_squelch_release_patch.sv --patch-netlist $(M_PATCH)/str_squelch_release_patch.v \
		--fanout-limit 8 --output $@ > $(M_PATCH)/ports.log 2>&1 || { cat $(M_PATCH)/ports.log; exit 1; }
	@grep -E '^cone: (frozen|[0-9]+ inputs)' $(M_PATCH)/ports.log
	python3 scripts/eco_cone.py signals --netlist $(M_START)/final.v --liberty $(M_CELL_LIB) --rule squelch \
		--report $(M_PATCH)/signals.rpt > $(M_PATCH)/signals.log 2>&1 || { cat $(M_PATCH)/signals.log; exit 1; }

ports-metal: $(M_PATCH)/ports.tsv

# metal-only ECO
# The rewiring onto mapped spares, the route of the touched and new nets
# with every other wire held, the splice, the final database and its
# report. The stage fails if a kept wire changed, if the squelched
# registers do not follow the release rule in the final netlist, or if a
# cell was added, moved, removed or resized.
M_SCRIPTS := flow/str_partition/metal.tcl flow/str_partition/eco_edit.tcl flow/str_partition/eco_route.tcl \
	flow/str_partition/metal_finish.tcl scripts/spare_assign.py scripts/eco_wiring.py scripts/eco_cone.py \
	tools/hooks/eco_route.tcl flow/common/spares.tcl

$(M_LAYOUT)/metal.key: $(M_PATCH)/str_squelch_release_patch.v $(M_PATCH)/ports.tsv FORCE
	@mkdir -p $(M_LAYOUT)
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(M_START_FILES) $(M_PATCH)/str_squelch_release_patch.v \
		$(M_PATCH)/ports.tsv $(P_SDC) $(P_COMMON) $(M_SETTINGS) $(M_SCRIPTS))

# $(call metal_wires,DEF,REPORT,LOG)
metal_wires = python3 scripts/eco_wiring.py compare --frozen $(M_START)/final.def --eco $(1) \
	--touched $(M_LAYOUT)/6_eco_touched.txt --report $(2) > $(3) 2>&1

# $(call metal_cone,NETLIST,LOG)
metal_cone = python3 scripts/eco_cone.py check --rule release --netlist $(1) --liberty $(M_CELL_LIB) > $(2) 2>&1

$(M_LAYOUT)/final.def: $(M_LAYOUT)/metal.key
	ECO_DIR=$(M_LAYOUT) METAL_START=$(M_START) $(call run_layout,flow/str_partition/metal.tcl,$(M_LAYOUT)/6_metal.log)
	ECO_DIR=$(M_LAYOUT) $(call run_layout,flow/str_partition/eco_route.tcl,$(M_LAYOUT)/6_eco_route.log)
	python3 scripts/eco_wiring.py splice --placed $(M_LAYOUT)/6_eco_placed.def --routed $(M_LAYOUT)/6_eco_route.def \
		--output $(M_LAYOUT)/6_eco_routed.def > $(M_LAYOUT)/6_eco_splice.log 2>&1 || { cat $(M_LAYOUT)/6_eco_splice.log; exit 1; }
	ECO_DIR=$(M_LAYOUT) METAL_START=$(M_START) $(call run_layout,flow/str_partition/metal_finish.tcl,$(M_LAYOUT)/6_eco_finish.log)
	@grep -hE '^eco:' $(M_LAYOUT)/6_metal.log $(M_LAYOUT)/6_eco_route.log $(M_LAYOUT)/6_eco_splice.log \
		$(M_LAYOUT)/6_eco_finish.log
	@$(call metal_wires,$@,$(M_LAYOUT)/6_eco_wires.rpt,$(M_LAYOUT)/6_eco_wires.log); status=$$?; \
		cat $(M_LAYOUT)/6_eco_wires.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }
	@$(call metal_cone,$(M_LAYOUT)/final.v,$(M_LAYOUT)/6_metal_cone.log); status=$$?; \
		tail -n 1 $(M_LAYOUT)/6_metal_cone.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

eco-metal-partition: $(M_LAYOUT)/final.def

# the two checks alone, on the layout as built
check-metal-wires: $(M_LAYOUT)/final.def
	@$(call metal_wires,$(M_LAYOUT)/final.def,$(M_LAYOUT)/6_eco_wires.rpt,$(M_LAYOUT)/6_eco_wires.log); status=$$?; \
		cat $(M_LAYOUT)/6_eco_wires.log; exit $$status

check-metal-cone: $(M_LAYOUT)/final.def
	@$(call metal_cone,$(M_LAYOUT)/final.v,$(M_LAYOUT)/6_metal_cone.log); status=$$?; \
		tail -n 1 $(M_LAYOUT)/6_metal_cone.log; exit $$status

# The cone check must fail on the start netlist, whose squelched registers
# still follow the frozen rule, and name all six.
M_FAULTS := build/str_partition_metal/faults

metal-cone-fault:
	@mkdir -p $(M_FAULTS)
	@if $(call metal_cone,$(M_START)/final.v,$(M_FAULTS)/cone.log); then \
		echo "metal cone: the start netlist passed the release rule"; exit 1; fi
	@grep -q 'FAIL, next state differs from the release rule: squelched\[0\] squelched\[1\] squelched\[2\] squelched\[3\] squelched\[4\] squelched\[5\]$$' \
		$(M_FAULTS)/cone.log || { cat $(M_FAULTS)/cone.log; echo "metal cone: the failure does not name all six registers"; exit 1; }
	@echo "metal cone: the start netlist failed the release rule as it must"

# GDS, by the partition's merge
$(M_LAYOUT)/gds.key: $(M_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(M_LAYOUT)/final.def scripts/merge_gds.py $(P_LEFS) $(P_CELL_GDS) $(P_LAYER_MAP))

$(M_LAYOUT)/final.gds: $(M_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(M_LAYOUT)/final.def -rd out=$@ -rd top=str_partition \
		-rd lefs="$(P_LEFS)" -rd gds="$(P_CELL_GDS)" -rd map=$(P_LAYER_MAP) \
		> $(M_LAYOUT)/6_gds.log 2>&1 || { tail -n 30 $(M_LAYOUT)/6_gds.log; exit 1; }
	@grep -E '^gds:' $(M_LAYOUT)/6_gds.log

gds-partition-metal: $(M_LAYOUT)/final.gds

# Mask comparison with the squelch ECO's GDS: every layer but Metal1 to
# TopMetal2 and their vias must be the same, shape for shape.
# $(call mask_compare,GDS,REPORT,LOG)
mask_compare = $(PYTHON_EXE) scripts/mask_compare.py --start $(M_START)/final.gds --final $(1) --top str_partition \
	--report $(2) > $(3) 2>&1

masks-partition-metal: $(M_LAYOUT)/final.gds
	@$(call mask_compare,$(M_LAYOUT)/final.gds,$(M_LAYOUT)/6_masks.rpt,$(M_LAYOUT)/6_masks.log); status=$$?; \
		cat $(M_LAYOUT)/6_masks.log; exit $$status

# The comparison must fail on a copy of the final GDS in which one spare
# cell stands one site (0.48 um) further east, and name the layers of its
# transistors and contacts.
MASK_FAULT_CELL := spare_r0c0_inv0

masks-partition-metal-fault: $(M_LAYOUT)/final.gds
	@mkdir -p $(M_FAULTS)
	@$(PYTHON_EXE) tests/gds_cell_fault.py --gds $(M_LAYOUT)/final.gds --top str_partition --cell $(MASK_FAULT_CELL) \
		--dx 0.48 --output $(M_FAULTS)/final_moved.gds
	@if $(call mask_compare,$(M_FAULTS)/final_moved.gds,$(M_FAULTS)/masks.rpt,$(M_FAULTS)/masks.log); then \
		cat $(M_FAULTS)/masks.log; echo "masks: $(MASK_FAULT_CELL) moved passed"; exit 1; fi
	@grep -q '^masks: FAIL, .*1/0 Activ.*5/0 GatPoly.*6/0 Cont' $(M_FAULTS)/masks.log || \
		{ cat $(M_FAULTS)/masks.log; echo "masks: the failure does not name Activ, GatPoly and Cont"; exit 1; }
	@echo "masks: $(MASK_FAULT_CELL) moved failed as it must"

# timing views, one corner a session, and the abstract
M_VIEWS := $(foreach corner,$(P_VIEW_CORNERS),$(M_LAYOUT)/str_partition_$(corner).lib)

$(M_LAYOUT)/views.key: $(M_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(M_LAYOUT)/final.def $(P_SDC) \
		$(P_FINISH_SETTINGS) flow/str_partition/views.tcl)

$(M_LAYOUT)/str_partition_%.lib: $(M_LAYOUT)/views.key
	LAYOUT_DIR=$(M_LAYOUT) VIEW_CORNER=$* $(call run_layout,flow/str_partition/views.tcl,$(M_LAYOUT)/7_views_$*.log)
	@grep -E '^views:' $(M_LAYOUT)/7_views_$*.log

$(M_LAYOUT)/str_partition.lef: $(M_LAYOUT)/str_partition_slow.lib

views-partition-metal: $(M_VIEWS) $(M_LAYOUT)/str_partition.lef

# synthesis of the partition from the metal-only ECO's sources, both
# patches applied, which sign-off's equivalence compares the layout with
METAL_PARTITION_RTL := $(shell python3 scripts/design_files.py designs/str_partition_metal.json)
M_SYNTH := build/str_partition_metal/synth

$(M_SYNTH).key: $(METAL_SRC)/applied FORCE
	@$(call stage_key,$@,$(SYNTH_VERSION),$(METAL_PARTITION_RTL) $(P_SDC) $(SYNTH_FILES))

$(M_SYNTH)/str_partition.v: $(M_SYNTH).key
	$(call synthesize,str_partition,$(M_SYNTH),$(P_SDC),$(METAL_PARTITION_RTL))
	@python3 scripts/cell_summary.py $(M_SYNTH)/cells.txt $(M_SYNTH)/slack.txt | tee $(M_SYNTH)/summary.txt

synth-partition-metal: $(M_SYNTH)/str_partition.v
