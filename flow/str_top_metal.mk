# Re-assembly of the top with the metal-only ECO's partition: the frozen top
# layout, unchanged, streamed with that partition's GDS and read with its
# views

TM_LAYOUT := build/str_top_metal/layout
PM_LAYOUT := build/str_partition_metal/layout
TM_LEFS := $(filter-out $(T_PARTITION_LEF),$(T_LEFS)) $(PM_LAYOUT)/str_partition.lef
TM_CELL_GDS := $(PM_LAYOUT)/final.gds $(filter-out $(T_PARTITION_GDS),$(T_CELL_GDS))

.PHONY: reassemble-top-metal check-top-reassembly-metal

# The frozen top is stamped, not made, so the re-assembly never lays out
# the top again.
$(TM_LAYOUT)/copy.key: FORCE
	@mkdir -p $(TM_LAYOUT)
	@$(call stage_key,$@,,$(T_LAYOUT)/final.def $(T_LAYOUT)/final.v)

$(TM_LAYOUT)/final.def: $(TM_LAYOUT)/copy.key
	cp $(T_LAYOUT)/final.def $(T_LAYOUT)/final.v $(TM_LAYOUT)/

$(TM_LAYOUT)/gds.key: $(TM_LAYOUT)/final.def $(PM_LAYOUT)/final.gds $(PM_LAYOUT)/str_partition.lef FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(TM_LAYOUT)/final.def scripts/merge_gds.py $(TM_LEFS) $(TM_CELL_GDS) $(T_LAYER_MAP))

$(TM_LAYOUT)/final.gds: $(TM_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(TM_LAYOUT)/final.def -rd out=$@ -rd top=str_top \
		-rd lefs="$(TM_LEFS)" -rd gds="$(TM_CELL_GDS)" -rd map=$(T_LAYER_MAP) \
		> $(TM_LAYOUT)/7_gds.log 2>&1 || { tail -n 30 $(TM_LAYOUT)/7_gds.log; exit 1; }
	@grep -E '^gds:' $(TM_LAYOUT)/7_gds.log

reassemble-top-metal: $(TM_LAYOUT)/final.gds $(PM_LAYOUT)/str_partition_slow.lib $(PM_LAYOUT)/str_partition_fast.lib \
	$(PM_LAYOUT)/str_partition_typ.lib

# The re-assembled top must be the frozen top's layout, byte for byte.
check-top-reassembly-metal: $(TM_LAYOUT)/final.def
	@$(MAKE) --no-print-directory check-top-reassembly REASSEMBLED_DEF=$(TM_LAYOUT)/final.def
