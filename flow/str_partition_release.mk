# str_partition release ECO: the release at half the threshold as new cells
# on the squelch ECO's routed partition, then its GDS and hand-off views

R_LAYOUT := build/str_partition_release/layout
R_PATCH := build/str_partition_release/patch
R_START := build/str_partition_eco/layout
R_SETTINGS := $(E_SETTINGS) flow/str_partition/release_settings.tcl

# The stage starts from the squelch ECO's layout as built: its files are
# stamped, not made, so a rebuild here never reroutes the squelch ECO.
R_START_FILES := $(R_START)/final.def $(R_START)/final.odb $(R_START)/final.v

.PHONY: synth-patch-release ports-release eco-release-partition check-release-wires check-release-cone \
	check-release check-release-spares release-check-fault release-wires-fault release-spares-fault \
	gds-partition-release views-partition-release

# port map
# The patch's inputs and the pin its output takes over, found in the start
# netlist as for the metal-only ECO, each input taking one pin (its buffer).
R_PATCH_RTL := eco/str_squelch_release_patch.sv eco/str_release_pick.sv

$(R_PATCH)/ports.key: FORCE
	@mkdir -p $(R_PATCH)
	@$(call stage_key,$@,fanout=8,$(R_START)/final.v eco/str_squelch_release_patch.sv scripts/eco_cone.py $(M_CELL_LIB))

$(R_PATCH)/ports.tsv: $(R_PATCH)/ports.key
	python3 scripts/eco_cone.py ports --netlist $(R_START)/final.v --liberty $(M_CELL_LIB) \
		--patch eco/str_squelch_release_patch.sv --fanout-limit 8 --output $@ > $(R_PATCH)/ports.log 2>&1 || \
		{ cat $(R_PATCH)/ports.log; exit 1; }
	@grep -E '^cone: (frozen|[0-9]+ inputs)' $(R_PATCH)/ports.log

ports-release: $(R_PATCH)/ports.tsv

# synthesis budget: each input's arrival and the output's required time on
# the start layout at the slow corner
$(R_PATCH)/budget.key: $(R_PATCH)/ports.tsv FORCE | $(R_START)/str_partition_slow.lib
	@$(call stage_key,$@,$(PNR_VERSION),$(R_START)/final.odb $(R_START)/final_slow.spef $(R_PATCH)/ports.tsv \
		$(P_SDC) $(P_COMMON) $(R_SETTINGS) flow/str_partition/release_budget.tcl flow/str_partition/eco_edit.tcl)

$(R_PATCH)/budget.sdc: $(R_PATCH)/budget.key
	ECO_DIR=$(R_LAYOUT) $(call run_layout,flow/str_partition/release_budget.tcl,$(R_PATCH)/budget.log)
	@grep -E '^budget:' $(R_PATCH)/budget.log

# patch synthesis
# The same difference to the squelch ECO's netlist as the metal-only ECO's,
# built for delay onto the kit's combinational cells by the budget. The
# SDC goes with the sources, as the synthesis script takes it.
R_PATCH_CELLS := $(addprefix sg13g2_,a21o_1 a21o_2 a21oi_1 a21oi_2 a221oi_1 a22oi_1 and2_1 and2_2 and3_1 and3_2 \
	and4_1 and4_2 buf_1 buf_2 buf_4 inv_1 inv_2 inv_4 mux2_1 mux2_2 nand2_1 nand2_2 nand2b_1 nand2b_2 nand3_1 \
	nand3b_1 nand4_1 nor2_1 nor2_2 nor2b_1 nor2b_2 nor3_1 nor3_2 nor4_1 nor4_2 o21ai_1 or2_1 or2_2 or3_1 or3_2 \
	or4_1 or4_2 xnor2_1 xor2_1)

$(R_PATCH).key: $(R_PATCH)/budget.sdc FORCE
	@$(call stage_key,$@,$(SYNTH_VERSION) cells=$(R_PATCH_CELLS),$(R_PATCH_RTL) $(R_PATCH)/budget.sdc \
		tools/synth_cells.tcl tools/tools.mk)

$(R_PATCH)/str_squelch_release_patch.v: $(R_PATCH).key
	$(call synthesize_cells,str_squelch_release_patch,$(R_PATCH),$(R_PATCH_CELLS),,sdc=$(R_PATCH)/budget.sdc $(R_PATCH_RTL))
	@grep -h 'synth_cells.tcl:' $(R_PATCH)/synth.log
	@grep -m 1 '^Endpoint' $(R_PATCH)/paths.txt

synth-patch-release: $(R_PATCH)/str_squelch_release_patch.v

# free spares
# The spares free by the plan's rule on the start layout; the ECO must
# leave exactly these free.
R_SPARES := build/str_partition_release/spares
R_SPARE_SCRIPTS := flow/str_partition/free_spares.tcl flow/common/spares.tcl flow/common/libraries.tcl

# $(call free_spares,DEF,LIST,LOG)
free_spares = SPARE_DEF=$(1) SPARE_LIST=$(2) $(call run_layout,flow/str_partition/free_spares.tcl,$(3)) && \
	grep -h '^spares:' $(3)

# $(call spare_compare,LIST,LOG)
spare_compare = python3 scripts/spare_compare.py --before $(R_SPARES)/start.tsv --after $(1) > $(2) 2>&1

$(R_SPARES)/start.key: FORCE
	@mkdir -p $(R_SPARES)
	@$(call stage_key,$@,$(PNR_VERSION),$(R_START)/final.def $(R_SPARE_SCRIPTS))

$(R_SPARES)/start.tsv: $(R_SPARES)/start.key
	@$(call free_spares,$(R_START)/final.def,$@,$(R_SPARES)/start.log)

# release ECO
# New cells placed and repaired, the route of the touched and new nets with
# every other wire held, the splice, fill, the final database and its
# report. The stage fails if setup or hold through the new cells, a new
# cell's place or an input buffer's distance to its driver is out of its
# limit, if a kept wire changed, if the squelched registers do not follow
# the release rule in the final netlist, or if a free spare is no longer
# free.
R_SCRIPTS := flow/str_partition/release.tcl flow/str_partition/eco_edit.tcl flow/str_partition/eco_route.tcl \
	flow/str_partition/release_finish.tcl flow/str_partition/release_check.tcl scripts/eco_wiring.py \
	scripts/eco_cone.py tools/hooks/eco_route.tcl

$(R_LAYOUT)/release.key: $(R_PATCH)/str_squelch_release_patch.v $(R_PATCH)/ports.tsv $(R_SPARES)/start.tsv FORCE
	@mkdir -p $(R_LAYOUT)
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(R_START_FILES) $(R_PATCH)/str_squelch_release_patch.v \
		$(R_PATCH)/ports.tsv $(R_SPARES)/start.tsv $(P_SDC) $(P_COMMON) $(R_SETTINGS) $(R_SCRIPTS) $(R_SPARE_SCRIPTS) \
		scripts/spare_compare.py $(M_CELL_LIB))

# $(call release_wires,DEF,REPORT,LOG)
release_wires = python3 scripts/eco_wiring.py compare --frozen $(R_START)/final.def --eco $(1) \
	--touched $(R_LAYOUT)/6_eco_touched.txt --report $(2) > $(3) 2>&1

# $(call release_cone,NETLIST,LOG)
# Another seed and four times the runs of the port search, so that a net
# chosen on those runs alone would not pass.
release_cone = python3 scripts/eco_cone.py check --rule release --seed 2 --runs 32768 --netlist $(1) \
	--liberty $(M_CELL_LIB) > $(2) 2>&1

# $(call release_check,LOG[,LIMITS])
release_check = $(2) ECO_DIR=$(R_LAYOUT) $(PNR_RUN) flow/str_partition/release_check.tcl > $(1) 2>&1

$(R_LAYOUT)/final.def: $(R_LAYOUT)/release.key
	ECO_DIR=$(R_LAYOUT) $(call run_layout,flow/str_partition/release.tcl,$(R_LAYOUT)/6_release.log)
	ECO_DIR=$(R_LAYOUT) $(call run_layout,flow/str_partition/eco_route.tcl,$(R_LAYOUT)/6_eco_route.log)
	python3 scripts/eco_wiring.py splice --placed $(R_LAYOUT)/6_eco_placed.def --routed $(R_LAYOUT)/6_eco_route.def \
		--output $(R_LAYOUT)/6_eco_routed.def > $(R_LAYOUT)/6_eco_splice.log 2>&1 || { cat $(R_LAYOUT)/6_eco_splice.log; exit 1; }
	ECO_DIR=$(R_LAYOUT) $(call run_layout,flow/str_partition/release_finish.tcl,$(R_LAYOUT)/6_eco_finish.log)
	@grep -hE '^eco:' $(R_LAYOUT)/6_release.log $(R_LAYOUT)/6_eco_route.log $(R_LAYOUT)/6_eco_splice.log \
		$(R_LAYOUT)/6_eco_finish.log
	@$(call release_check,$(R_LAYOUT)/6_release_check.log); status=$$?; \
		grep -h '^release check:' $(R_LAYOUT)/6_release_check.log || tail -n 5 $(R_LAYOUT)/6_release_check.log; \
		[ $$status -eq 0 ] || { rm -f $@; exit 1; }
	@$(call release_wires,$@,$(R_LAYOUT)/6_eco_wires.rpt,$(R_LAYOUT)/6_eco_wires.log); status=$$?; \
		cat $(R_LAYOUT)/6_eco_wires.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }
	@$(call release_cone,$(R_LAYOUT)/final.v,$(R_LAYOUT)/6_release_cone.log); status=$$?; \
		tail -n 1 $(R_LAYOUT)/6_release_cone.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }
	@$(call free_spares,$@,$(R_LAYOUT)/6_spares.tsv,$(R_LAYOUT)/6_spares.log) || { rm -f $@; exit 1; }
	@$(call spare_compare,$(R_LAYOUT)/6_spares.tsv,$(R_LAYOUT)/6_spares_compare.log); status=$$?; \
		cat $(R_LAYOUT)/6_spares_compare.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

eco-release-partition: $(R_LAYOUT)/final.def

# the checks alone, on the layout as built, and their failing inputs
R_FAULTS := build/str_partition_release/faults

check-release-wires: $(R_LAYOUT)/final.def
	@$(call release_wires,$(R_LAYOUT)/final.def,$(R_LAYOUT)/6_eco_wires.rpt,$(R_LAYOUT)/6_eco_wires.log); status=$$?; \
		cat $(R_LAYOUT)/6_eco_wires.log; exit $$status

check-release-cone: $(R_LAYOUT)/final.def
	@$(call release_cone,$(R_LAYOUT)/final.v,$(R_LAYOUT)/6_release_cone.log); status=$$?; \
		tail -n 1 $(R_LAYOUT)/6_release_cone.log; exit $$status

check-release: $(R_LAYOUT)/final.def
	@$(call release_check,$(R_LAYOUT)/6_release_check.log); status=$$?; \
		grep -h '^release check:' $(R_LAYOUT)/6_release_check.log || tail -n 5 $(R_LAYOUT)/6_release_check.log; \
		exit $$status

# The check must fail on each limit set past the layout as built, and name
# that limit: a setup floor of 5 ns, a hold margin of 2 ns, a region of
# 10 um round the die's corner and a reach of 1 um.
RELEASE_CHECK_FAULTS := setup:RELEASE_SETUP_FLOOR=5.0 hold:RELEASE_HOLD_MARGIN=2.0 \
	outside:RELEASE_REGION=0,0,10,10 input_buffers:RELEASE_BUFFER_REACH=1.0

release-check-fault: $(R_LAYOUT)/final.def
	@mkdir -p $(R_FAULTS)
	@for entry in $(RELEASE_CHECK_FAULTS); do \
		miss=$${entry%%:*}; limit=$${entry#*:}; log=$(R_FAULTS)/check_$$miss.log; \
		if $(call release_check,$$log,env $$limit); then echo "release check: $$limit passed"; exit 1; fi; \
		grep -q "^release check: FAIL, .*$${miss//_/ }" $$log || \
			{ tail -n 5 $$log; echo "release check: $$limit failed without naming $$miss"; exit 1; }; \
		echo "release check: $$limit failed as it must"; \
	done

check-release-spares: $(R_LAYOUT)/final.def $(R_SPARES)/start.tsv
	@$(call free_spares,$(R_LAYOUT)/final.def,$(R_LAYOUT)/6_spares.tsv,$(R_LAYOUT)/6_spares.log)
	@$(call spare_compare,$(R_LAYOUT)/6_spares.tsv,$(R_LAYOUT)/6_spares_compare.log); status=$$?; \
		cat $(R_LAYOUT)/6_spares_compare.log; exit $$status

# The wire check must fail on a copy of the ECO's DEF in which one untouched
# net starts one Metal2 pitch further east, and name exactly that net.
release-wires-fault: $(R_LAYOUT)/final.def
	@mkdir -p $(R_FAULTS)
	@python3 tests/def_wire_fault.py --def $(R_LAYOUT)/final.def --net $(WIRE_FAULT_NET) --output $(R_FAULTS)/final_moved.def
	@if $(call release_wires,$(R_FAULTS)/final_moved.def,$(R_FAULTS)/wires.rpt,$(R_FAULTS)/wires.log); then \
		echo "release wires: $(WIRE_FAULT_NET) moved passed"; exit 1; fi
	@grep -qx 'eco: FAIL, untouched frozen nets with changed wires: $(WIRE_FAULT_NET)' $(R_FAULTS)/wires.log || \
		{ cat $(R_FAULTS)/wires.log; echo "release wires: the failure does not name exactly $(WIRE_FAULT_NET)"; exit 1; }
	@echo "release wires: $(WIRE_FAULT_NET) moved failed as it must"

# The spare check must fail on a copy of the start layout in which the
# first free spare drives a net, and on one in which a Metal2 wire of
# another net crosses the second, and name that spare alone.
# $(call spare_fault,CASE,LINE,OPTION)
spare_fault = \
	spare=$$(sed -n '$(2)p' $(R_SPARES)/start.tsv | cut -f 1); \
	python3 tests/def_spare_fault.py --def $(R_START)/final.def --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--spare $$spare $(3) --output $(R_FAULTS)/$(1).def && \
	$(call free_spares,$(R_FAULTS)/$(1).def,$(R_FAULTS)/$(1).tsv,$(R_FAULTS)/$(1).log) || exit 1; \
	if $(call spare_compare,$(R_FAULTS)/$(1).tsv,$(R_FAULTS)/$(1)_compare.log); then \
		echo "spares: $$spare $(1) passed"; exit 1; fi; \
	expected="spares: FAIL, 1 of $$(wc -l < $(R_SPARES)/start.tsv) free spares no longer free: $$spare"; \
	[ "$$(cat $(R_FAULTS)/$(1)_compare.log)" = "$$expected" ] || \
		{ cat $(R_FAULTS)/$(1)_compare.log; echo "spares: the failure does not name $$spare alone"; exit 1; }; \
	echo "spares: $$spare $(1) failed as it must"

release-spares-fault: $(R_SPARES)/start.tsv
	@mkdir -p $(R_FAULTS)
	@$(call spare_fault,wired,1,)
	@$(call spare_fault,covered,2,--cover)

# GDS, by the partition's merge
$(R_LAYOUT)/gds.key: $(R_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(KLAYOUT_VERSION),$(R_LAYOUT)/final.def scripts/merge_gds.py $(P_LEFS) $(P_CELL_GDS) $(P_LAYER_MAP))

$(R_LAYOUT)/final.gds: $(R_LAYOUT)/gds.key
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(R_LAYOUT)/final.def -rd out=$@ -rd top=str_partition \
		-rd lefs="$(P_LEFS)" -rd gds="$(P_CELL_GDS)" -rd map=$(P_LAYER_MAP) \
		> $(R_LAYOUT)/6_gds.log 2>&1 || { tail -n 30 $(R_LAYOUT)/6_gds.log; exit 1; }
	@grep -E '^gds:' $(R_LAYOUT)/6_gds.log

gds-partition-release: $(R_LAYOUT)/final.gds

# timing views, one corner a session, and the abstract
R_VIEWS := $(foreach corner,$(P_VIEW_CORNERS),$(R_LAYOUT)/str_partition_$(corner).lib)

$(R_LAYOUT)/views.key: $(R_LAYOUT)/final.def FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(TOOL_THREADS),$(R_LAYOUT)/final.def $(P_SDC) \
		$(P_FINISH_SETTINGS) flow/str_partition/views.tcl)

$(R_LAYOUT)/str_partition_%.lib: $(R_LAYOUT)/views.key
	LAYOUT_DIR=$(R_LAYOUT) VIEW_CORNER=$* $(call run_layout,flow/str_partition/views.tcl,$(R_LAYOUT)/7_views_$*.log)
	@grep -E '^views:' $(R_LAYOUT)/7_views_$*.log

$(R_LAYOUT)/str_partition.lef: $(R_LAYOUT)/str_partition_slow.lib

views-partition-release: $(R_VIEWS) $(R_LAYOUT)/str_partition.lef

# The README's picture of the release ECO's region, its new cells
# highlighted, committed with this rule
doc/images/str_partition_release.png: $(R_LAYOUT)/final.def flow/str_partition/picture.tcl
	mkdir -p doc/images
	LAYOUT_DIR=$(R_LAYOUT) STAGE=final WIDTH=900 AREA="880 680 1280 860" \
		HIGHLIGHT="release_input* u_squelch.release_*" IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/str_partition/picture.tcl > $(R_LAYOUT)/readme_picture.log 2>&1 || \
		{ tail -n 30 $(R_LAYOUT)/readme_picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

readme-picture-release: doc/images/str_partition_release.png
