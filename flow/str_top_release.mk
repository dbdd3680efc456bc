# Re-assembly of the top with the release ECO's partition: the frozen top
# layout, unchanged, streamed with that partition's GDS and read with its
# views

TR_LAYOUT := build/str_top_release/layout
PR_LAYOUT := build/str_partition_release/layout
TR_LEFS := $(filter-out $(T_PARTITION_LEF),$(T_LEFS)) $(PR_LAYOUT)/str_partition.lef
TR_CELL_GDS := $(PR_LAYOUT)/final.gds $(filter-out $(T_PARTITION_GDS),$(T_CELL_GDS))

.PHONY: reassemble-top-release check-top-reassembly-release

# The frozen top is stamped, not made, so the re-assembly never lays out
# the top again.
$(TR_LAYOUT)/copy.key: FORCE
	@mkdir -p $(TR_LAYOUT)
	@$(call stage_key,$@,,$(T_LAYOUT)/final.def $(T_LAYOUT)/final.v)

$(TR_LAYOUT)/final.def: $(TR_LAYOUT)/copy.key
	cp $(T_LAYOUT)/final.def $(T_LAYOUT)/final.v $(TR_LAYOUT)/

$(TR_LAYOUT)/gds.key: $(TR_LAYOUT)/final.def $(PR_LAYOUT)/final.gds $(PR_LAYOUT)/str_partition.lef FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(TR_LAYOUT)/final.def scripts/merge_gds.py $(TR_LEFS) $(TR_CELL_GDS) $(T_LAYER_MAP))

$(TR_LAYOUT)/final.gds: $(TR_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(TR_LAYOUT)/final.def -rd out=$@ -rd top=str_top \
		-rd lefs="$(TR_LEFS)" -rd gds="$(TR_CELL_GDS)" -rd map=$(T_LAYER_MAP) \
		> $(TR_LAYOUT)/7_gds.log 2>&1 || { tail -n 30 $(TR_LAYOUT)/7_gds.log; exit 1; }
	@grep -E '^gds:' $(TR_LAYOUT)/7_gds.log

reassemble-top-release: $(TR_LAYOUT)/final.gds $(PR_LAYOUT)/str_partition_slow.lib $(PR_LAYOUT)/str_partition_fast.lib \
	$(PR_LAYOUT)/str_partition_typ.lib

# The re-assembled top must be the frozen top's layout, byte for byte.
check-top-reassembly-release: $(TR_LAYOUT)/final.def
	@$(MAKE) --no-print-directory check-top-reassembly REASSEMBLED_DEF=$(TR_LAYOUT)/final.def
