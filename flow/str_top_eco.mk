# Re-assembly of the top with the squelch ECO's partition: the frozen top
# layout, unchanged, streamed with the ECO'd partition's GDS

TE_LAYOUT := build/str_top_eco/layout
PE_LAYOUT := build/str_partition_eco/layout
TE_LEFS := $(filter-out $(T_PARTITION_LEF),$(T_LEFS)) $(PE_LAYOUT)/str_partition.lef
TE_CELL_GDS := $(PE_LAYOUT)/final.gds $(filter-out $(T_PARTITION_GDS),$(T_CELL_GDS))

.PHONY: reassemble-top

$(TE_LAYOUT)/final.def: $(T_LAYOUT)/final.def
	@mkdir -p $(TE_LAYOUT)
	cp $(T_LAYOUT)/final.def $(T_LAYOUT)/final.v $(TE_LAYOUT)/

$(TE_LAYOUT)/gds.key: $(TE_LAYOUT)/final.def $(PE_LAYOUT)/final.gds FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(TE_LAYOUT)/final.def scripts/merge_gds.py $(TE_LEFS) $(TE_CELL_GDS) $(T_LAYER_MAP))

$(TE_LAYOUT)/final.gds: $(TE_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(TE_LAYOUT)/final.def -rd out=$@ -rd top=str_top \
		-rd lefs="$(TE_LEFS)" -rd gds="$(TE_CELL_GDS)" -rd map=$(T_LAYER_MAP) \
		> $(TE_LAYOUT)/7_gds.log 2>&1 || { tail -n 30 $(TE_LAYOUT)/7_gds.log; exit 1; }
	@grep -E '^gds:' $(TE_LAYOUT)/7_gds.log

reassemble-top: $(TE_LAYOUT)/final.gds

# The re-assembled top must be the frozen top's layout, byte for byte.
REASSEMBLED_DEF ?= $(TE_LAYOUT)/final.def

check-top-reassembly: $(REASSEMBLED_DEF)
	@cmp $(T_LAYOUT)/final.def $(REASSEMBLED_DEF) || { echo "top re-assembly: FAIL, the DEF differs from the frozen top's"; exit 1; }
	@echo "top re-assembly: PASS, the DEF is the frozen top's"

.PHONY: check-top-reassembly
