# Hand-off views for chip integration, and the partition's port budgets

# Layouts that every view is taken from. To hand off other layouts, change
# these two folders, or give both on make's command line. The partition's
# folder must hold final.odb, final.v, final.gds, str_partition.lef and, at
# each corner, final_CORNER.spef and str_partition_CORNER.lib. The top's
# must hold final.def, final.v and final.gds.
HANDOFF_PARTITION_LAYOUT ?= build/str_partition/layout
HANDOFF_TOP_LAYOUT ?= build/str_top/layout
HANDOFF_PARTITION_RUN ?= $(notdir $(patsubst %/layout,%,$(HANDOFF_PARTITION_LAYOUT)))
HANDOFF_TOP_RUN ?= $(notdir $(patsubst %/layout,%,$(HANDOFF_TOP_LAYOUT)))

# constraints that the views are timed with, by level and mode
HANDOFF_PARTITION_FUNC_SDC ?= constraints/str_partition.func.sdc
HANDOFF_PARTITION_SHIFT_SDC ?= constraints/str_partition.shift.sdc
HANDOFF_TOP_FUNC_SDC ?= constraints/str_top.func.sdc
HANDOFF_TOP_SHIFT_SDC ?= constraints/str_top.shift.sdc

# The levels' sign-off configurations, whose modes must name the same
# constraints
HANDOFF_PARTITION_SIGNOFF ?= signoff/$(HANDOFF_PARTITION_RUN).toml
HANDOFF_TOP_SIGNOFF ?= signoff/$(HANDOFF_TOP_RUN).toml

# the section of the integration notes that holds the partition's budgets
HANDOFF_BUDGET_SECTION ?= Partition budgets

# A layout folder does not record the commit that built it, so each level
# takes this checkout's unless told otherwise.
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)
HANDOFF_PARTITION_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_TOP_COMMIT ?= $(HANDOFF_COMMIT)

HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF).work
H_WORK := $(HANDOFF_WORK)
H_PART := $(HANDOFF_PARTITION_LAYOUT)
H_TOP := $(HANDOFF_TOP_LAYOUT)
STA ?= sta
run_layout ?= $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

H_CORNERS := slow typ fast
H_MODES := func shift
H_PARTITION_COPIES := str_partition.lef str_partition.gds str_partition.v \
	$(foreach corner,$(H_CORNERS),str_partition_$(corner).lib str_partition_$(corner).spef)
H_TOP_COPIES := str_top.gds str_top.v
H_SDC_VIEWS := $(foreach level,str_partition str_top,$(foreach corner,$(H_CORNERS), \
	$(foreach mode,$(H_MODES),$(level)_$(corner).$(mode).sdc)))
H_VIEWS := $(H_PARTITION_COPIES) $(H_TOP_COPIES) $(foreach corner,$(H_CORNERS),str_top_$(corner).spef) \
	$(H_SDC_VIEWS) \
	str_partition.budgets.sdc str_top.lef $(foreach corner,$(H_CORNERS),str_top_$(corner).lib)

h_env = HANDOFF_PARTITION_LAYOUT=$(H_PART) HANDOFF_TOP_LAYOUT=$(H_TOP) HANDOFF_WORK=$(H_WORK) HANDOFF_DIR=$(HANDOFF)
H_CONSTRAINTS_str_partition_func := $(HANDOFF_PARTITION_FUNC_SDC)
H_CONSTRAINTS_str_partition_shift := $(HANDOFF_PARTITION_SHIFT_SDC)
H_CONSTRAINTS_str_top_func := $(HANDOFF_TOP_FUNC_SDC)
H_CONSTRAINTS_str_top_shift := $(HANDOFF_TOP_SHIFT_SDC)

.PHONY: handoff handoff-faults handoff-views handoff-views-faults handoff-constraints-faults

# copies of the partition's views and the assembled top
H_PARTITION_SOURCES := $(addprefix $(H_PART)/,str_partition.lef final.gds final.v \
	$(foreach corner,$(H_CORNERS),str_partition_$(corner).lib final_$(corner).spef))

$(H_WORK)/partition.key: FORCE
	@$(call stage_key,$@,$(H_PART),$(H_PARTITION_SOURCES))

$(H_WORK)/top.key: FORCE
	@$(call stage_key,$@,$(H_TOP),$(H_TOP)/final.gds $(H_TOP)/final.v)

# $(call handoff_copy,VIEW,SOURCE,KEY)
define handoff_copy
$(HANDOFF)/$(1): $(3)
	@mkdir -p $(HANDOFF)
	cp $(2) $$@
endef
$(eval $(call handoff_copy,str_partition.lef,$(H_PART)/str_partition.lef,$(H_WORK)/partition.key))
$(eval $(call handoff_copy,str_partition.gds,$(H_PART)/final.gds,$(H_WORK)/partition.key))
$(eval $(call handoff_copy,str_partition.v,$(H_PART)/final.v,$(H_WORK)/partition.key))
$(foreach corner,$(H_CORNERS), \
	$(eval $(call handoff_copy,str_partition_$(corner).lib,$(H_PART)/str_partition_$(corner).lib,$(H_WORK)/partition.key)) \
	$(eval $(call handoff_copy,str_partition_$(corner).spef,$(H_PART)/final_$(corner).spef,$(H_WORK)/partition.key)))
$(eval $(call handoff_copy,str_top.gds,$(H_TOP)/final.gds,$(H_WORK)/top.key))
$(eval $(call handoff_copy,str_top.v,$(H_TOP)/final.v,$(H_WORK)/top.key))

# top parasitics, one corner a session
$(H_WORK)/top_spef.key: FORCE
	@$(call stage_key,$@,$(PNR_VERSION),$(H_TOP)/final.def $(H_PART)/str_partition.lef \
		flow/handoff/settings.tcl flow/handoff/top_spef.tcl)

$(HANDOFF)/str_top_%.spef: $(H_WORK)/top_spef.key
	HANDOFF_CORNER=$* $(h_env) $(call run_layout,flow/handoff/top_spef.tcl,$(H_WORK)/top_spef_$*.log)
	@grep -E '^handoff:' $(H_WORK)/top_spef_$*.log

# top abstract, and the top's timing views one corner a session
$(H_WORK)/top_abstract.key: FORCE
	@$(call stage_key,$@,$(PNR_VERSION),$(H_TOP)/final.def $(H_PART)/str_partition.lef \
		flow/handoff/settings.tcl flow/handoff/top_abstract.tcl)

$(HANDOFF)/str_top.lef: $(H_WORK)/top_abstract.key
	$(h_env) $(call run_layout,flow/handoff/top_abstract.tcl,$(H_WORK)/top_abstract.log)
	@grep -E '^handoff:' $(H_WORK)/top_abstract.log

$(foreach corner,$(H_CORNERS),$(H_WORK)/top_views_$(corner).key): $(H_WORK)/top_views_%.key: $(HANDOFF)/str_top_%.spef FORCE
	@$(call stage_key,$@,$(PNR_VERSION),$(H_TOP)/final.def $(H_PART)/str_partition.lef $(H_PART)/str_partition_$*.lib \
		$(HANDOFF)/str_top_$*.spef $(HANDOFF_TOP_FUNC_SDC) /opt/signoff/sdc.tcl \
		flow/handoff/settings.tcl flow/handoff/top_views.tcl)

$(foreach corner,$(H_CORNERS),$(HANDOFF)/str_top_$(corner).lib): $(HANDOFF)/str_top_%.lib: $(H_WORK)/top_views_%.key
	HANDOFF_CORNER=$* HANDOFF_CONSTRAINTS=$(HANDOFF_TOP_FUNC_SDC) $(h_env) \
		$(call run_layout,flow/handoff/top_views.tcl,$(H_WORK)/top_views_$*.log)
	@grep -E '^handoff:' $(H_WORK)/top_views_$*.log

# The top's abstract and Liberty must hold every port of its netlist, the
# abstract a supply pin of each kind on TopMetal2 and the die's size, and
# each Liberty file the corner of the partition's view that it was made with.
H_TOP_VIEW_FILES := $(addprefix $(HANDOFF)/,str_top.v str_top.lef \
	$(foreach corner,$(H_CORNERS),str_top_$(corner).lib str_partition_$(corner).lib))

# $(call check_top_views,LEF,LIBERTY FILES)
check_top_views = python3 scripts/check_block_views.py --cell str_top --netlist $(HANDOFF)/str_top.v \
	--lef $(1) --supply-layer TopMetal2 --def $(H_TOP)/final.def --liberty $(2)

.PHONY: handoff-top-views handoff-top-views-faults
handoff-views: handoff-top-views
handoff-top-views: $(H_TOP_VIEW_FILES)
	$(call check_top_views,$(HANDOFF)/str_top.lef,$(foreach corner,$(H_CORNERS),$(HANDOFF)/str_top_$(corner).lib=$(HANDOFF)/str_partition_$(corner).lib))

# Stand-alone SDC, one file a corner
# The project's constraints are read on the routed design at one corner a
# session and written back as the timer holds them. Their reference-pin
# delays are then made plain with that session's clock arrival, the late one
# in -max delays and the early one in -min delays. Each file must read
# cleanly in a plain timer session on the final netlist at its own corner,
# and time port setup and port hold there as the held constraints do.
H_SDC_SCRIPTS := flow/handoff/settings.tcl flow/handoff/resolve_sdc.tcl flow/handoff/check_sdc.tcl \
	scripts/standalone_sdc.py

# $(call check_sdc,LEVEL,SDC,NETLIST,SPEF,BLOCK LIBERTY,SLACKS,REFERENCE SLACKS,LOG[,SDC VARIABLES[,CORNER]])
check_sdc = \
	count=$$(grep -c /opt/signoff $(2)); \
	if [ "$$count" != 0 ]; then echo "check_sdc: FAIL, $(2) names /opt/signoff $$count times"; exit 1; fi; \
	HANDOFF_LEVEL=$(1) HANDOFF_SDC=$(2) HANDOFF_NETLIST=$(3) $(if $(4),HANDOFF_SPEF=$(4)) \
		$(if $(5),HANDOFF_BLOCK_LIB=$(5)) $(if $(6),HANDOFF_SLACKS=$(6)) $(if $(7),HANDOFF_REFERENCE=$(7)) \
		$(if $(9),HANDOFF_SDC_VARIABLES="$(9)") $(if $(10),HANDOFF_CORNER=$(10)) \
		$(STA) -threads $(TOOL_THREADS) -no_splash -exit flow/handoff/check_sdc.tcl > $(8) 2>&1; \
	status=$$?; grep -E '^check_sdc:' $(8); \
	if grep -qE '^(Warning|Error)|\[(WARNING|ERROR)' $(8); then \
		grep -E '^(Warning|Error)|\[(WARNING|ERROR)' $(8) | head -n 5; echo "check_sdc: FAIL, $(2) reads with warnings"; exit 1; \
	fi; \
	[ $$status -eq 0 ] || { tail -n 5 $(8); exit 1; }

# The held constraints are timed first, and their slacks are the reference
# for the stand-alone file at the same corner.
# $(call handoff_sdc,LEVEL,MODE,CORNER,SPEF,NETLIST,BLOCK LIBERTY,RUN,LAYOUT)
handoff_sdc = \
	prefix=$(H_WORK)/$(1).$(2).$(3); \
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SPEF=$(4) \
		HANDOFF_CONSTRAINTS=$(H_CONSTRAINTS_$(1)_$(2)) $(h_env) \
		$(call run_layout,flow/handoff/resolve_sdc.tcl,$$prefix.resolve.log); \
	grep -E '^handoff:' $$prefix.resolve.log || exit 1; \
	python3 scripts/standalone_sdc.py --held $$prefix.held.sdc --arrivals $$prefix.arrivals.tsv --corner $(3) \
		--output $$prefix.sdc --level $(1) --mode $(2) --run $(7) --layout $(8) || exit 1; \
	$(call check_sdc,$(1),$$prefix.held.sdc,$(5),$(4),$(6),$$prefix.held.slacks,,$$prefix.held_check.log,,$(3)); \
	$(call check_sdc,$(1),$$prefix.sdc,$(5),$(4),$(6),$$prefix.check.slacks,$$prefix.held.slacks,$$prefix.check.log,,$(3)); \
	mv $$prefix.sdc $(HANDOFF)/$(1)_$(3).$(2).sdc

# $(call handoff_sdc_rule,LEVEL,CORNER,MODE,SPEF,NETLIST,BLOCK LIBERTY,RUN,LAYOUT)
define handoff_sdc_rule
$(HANDOFF)/$(1)_$(2).$(3).sdc: $(H_WORK)/$(1)_sdc_$(2).key
	@mkdir -p $(HANDOFF)
	@$$(call handoff_sdc,$(1),$(3),$(2),$(4),$(5),$(6),$(7),$(8))
endef

$(foreach corner,$(H_CORNERS),$(H_WORK)/str_partition_sdc_$(corner).key): $(H_WORK)/str_partition_sdc_%.key: FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(HANDOFF_PARTITION_RUN) $(H_PART),$(H_PART)/final.odb $(H_PART)/final.v \
		$(H_PART)/final_$*.spef $(HANDOFF_PARTITION_FUNC_SDC) $(HANDOFF_PARTITION_SHIFT_SDC) $(H_SDC_SCRIPTS))

$(foreach corner,$(H_CORNERS),$(H_WORK)/str_top_sdc_$(corner).key): $(H_WORK)/str_top_sdc_%.key: $(HANDOFF)/str_top_%.spef FORCE
	@$(call stage_key,$@,$(PNR_VERSION) $(HANDOFF_TOP_RUN) $(H_TOP),$(H_TOP)/final.def $(H_TOP)/final.v \
		$(H_PART)/str_partition.lef $(H_PART)/str_partition_$*.lib $(HANDOFF)/str_top_$*.spef \
		$(HANDOFF_TOP_FUNC_SDC) $(HANDOFF_TOP_SHIFT_SDC) $(H_SDC_SCRIPTS))

$(foreach corner,$(H_CORNERS),$(foreach mode,$(H_MODES), \
	$(eval $(call handoff_sdc_rule,str_partition,$(corner),$(mode),$(H_PART)/final_$(corner).spef,$(H_PART)/final.v,,$(HANDOFF_PARTITION_RUN),$(H_PART))) \
	$(eval $(call handoff_sdc_rule,str_top,$(corner),$(mode),$(HANDOFF)/str_top_$(corner).spef,$(H_TOP)/final.v,$(H_PART)/str_partition_$(corner).lib,$(HANDOFF_TOP_RUN),$(H_TOP)))))

# Partition budgets by port group, from the held constraints of both modes.
# The table in the integration notes must match them, and the budget file
# must read cleanly in either mode.
H_HELD := $(foreach mode,$(H_MODES),$(H_WORK)/str_partition.$(mode).slow.held.sdc)
H_ARRIVALS := $(foreach mode,$(H_MODES),$(H_WORK)/str_partition.$(mode).slow.arrivals.tsv)

$(H_WORK)/budgets.key: $(HANDOFF)/str_partition_slow.func.sdc $(HANDOFF)/str_partition_slow.shift.sdc FORCE
	@$(call stage_key,$@,$(HANDOFF_PARTITION_RUN) $(HANDOFF_BUDGET_SECTION),$(H_HELD) $(H_ARRIVALS) scripts/partition_budgets.py \
		flow/handoff/check_sdc.tcl doc/integration.rst)

$(HANDOFF)/str_partition.budgets.sdc: $(H_WORK)/budgets.key
	python3 scripts/partition_budgets.py --held $(H_HELD) --arrivals $(H_ARRIVALS) --run $(HANDOFF_PARTITION_RUN) \
		--output $(H_WORK)/str_partition.budgets.sdc --table $(H_WORK)/budgets.rst --doc doc/integration.rst \
		--section "$(HANDOFF_BUDGET_SECTION)"
	@for mode in $(H_MODES); do \
		$(call check_sdc,str_partition,$(H_WORK)/str_partition.budgets.sdc,$(H_PART)/final.v,,,,,$(H_WORK)/budgets_$$mode.log,budget_mode $$mode); \
	done
	mv $(H_WORK)/str_partition.budgets.sdc $@

# Release 1.1 handed off one SDC a mode for every corner. Those files are
# removed, so that none stays beside the corner files.
H_RETIRED := $(foreach level,str_partition str_top,$(foreach mode,$(H_MODES),$(level).$(mode).sdc))

# MANIFEST, then the check of every view
handoff-views: $(addprefix $(HANDOFF)/,$(H_VIEWS))
	rm -f $(addprefix $(HANDOFF)/,$(H_RETIRED))
	python3 scripts/handoff_manifest.py write --folder $(HANDOFF) --commit $(HANDOFF_COMMIT) \
		--partition $(H_PART) $(HANDOFF_PARTITION_RUN) $(HANDOFF_PARTITION_COMMIT) \
		--top $(H_TOP) $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_COMMIT) \
		--partition-sdc $(HANDOFF_PARTITION_FUNC_SDC) $(HANDOFF_PARTITION_SHIFT_SDC) \
		--top-sdc $(HANDOFF_TOP_FUNC_SDC) $(HANDOFF_TOP_SHIFT_SDC) \
		--signoff $(HANDOFF_PARTITION_SIGNOFF) $(HANDOFF_TOP_SIGNOFF) $(H_VIEWS)
	python3 scripts/handoff_manifest.py check --folder $(HANDOFF) $(H_VIEWS)

# The SDC check must fail on a name that matches nothing, on a delay that
# times a port differently, on the project's own constraints, which source
# the sign-off helper, and on a file timed away from its own corner. Each
# case is timed at one corner, setup and hold, against the held constraints
# there. Two cases change only -min delays, so only hold can catch them: a
# -min delay of the fast file moved by 5 ps, and release 1.1's single file,
# whose -min delays took the fast corner's arrival, timed at the slow corner.
# The slow file timed at the fast corner is release 1.0's single file.
# HANDOFF_OTHER_SDC, when given, is the slow functional file of another
# release at another period, which must fail on this release's layout.
H_FAULTS := $(H_WORK)/faults
H_FAULT_BASE := $(H_WORK)/str_partition.func
H_FAULT_CASES := tests/cases/standalone_sdc
h_fault_sdc = $(HANDOFF)/str_partition_$(1).func.sdc

handoff-views-faults: $(foreach corner,$(H_CORNERS),$(call h_fault_sdc,$(corner))) $(HANDOFF_OTHER_SDC)
	@mkdir -p $(H_FAULTS)
	@sed -e '0,/\[get_ports {sym_ready}\]/s//[get_ports {sym_readz}]/' $(call h_fault_sdc,slow) > $(H_FAULTS)/unmatched.sdc
	@awk '!done && /^set_input_delay .* -max .*sym_ready/ { $$2 = sprintf("%.6f", $$2 + 0.5); done = 1 } { print }' \
		$(call h_fault_sdc,slow) > $(H_FAULTS)/moved.sdc
	@cp $(HANDOFF_PARTITION_FUNC_SDC) $(H_FAULTS)/project.sdc
	@awk '!done && /^set_input_delay .* -min .*sym_ready/ { $$2 = sprintf("%.6f", $$2 + 0.005); done = 1 } { print }' \
		$(call h_fault_sdc,fast) > $(H_FAULTS)/min_moved.sdc
	@awk -f $(H_FAULT_CASES)/fast_arrival.awk $(H_FAULT_BASE).fast.arrivals.tsv $(H_FAULT_BASE).slow.arrivals.tsv \
		> $(H_FAULTS)/fast_arrival.tsv
	@python3 scripts/standalone_sdc.py --held $(H_FAULT_BASE).slow.held.sdc --arrivals $(H_FAULTS)/fast_arrival.tsv \
		--corner slow --output $(H_FAULTS)/fast_arrival.sdc --level str_partition --mode func \
		--run $(HANDOFF_PARTITION_RUN) --layout $(H_PART) > /dev/null
	@awk -f $(H_FAULT_CASES)/release_1_1.awk $(call h_fault_sdc,fast) $(call h_fault_sdc,slow) > $(H_FAULTS)/release_1_1.sdc
	@status=0; \
	for case in \
		"unmatched|$(H_FAULTS)/unmatched.sdc|slow|match nothing" \
		"moved|$(H_FAULTS)/moved.sdc|slow|differ from the reference at the slow corner" \
		"project|$(H_FAULTS)/project.sdc|slow|names /opt/signoff" \
		"min_moved|$(H_FAULTS)/min_moved.sdc|fast|(setup 0, hold [1-9][0-9]*) differ from the reference at the fast corner" \
		"slow_at_fast|$(call h_fault_sdc,slow)|fast|differ from the reference at the fast corner" \
		"typ_at_fast|$(call h_fault_sdc,typ)|fast|differ from the reference at the fast corner" \
		"fast_arrival|$(H_FAULTS)/fast_arrival.sdc|slow|differ from the reference at the slow corner" \
		"release_1_1|$(H_FAULTS)/release_1_1.sdc|slow|(setup 0, hold [1-9][0-9]*) differ from the reference at the slow corner" \
		$(if $(HANDOFF_OTHER_SDC),"other_release|$(HANDOFF_OTHER_SDC)|slow|differ from the reference at the slow corner"); do \
		IFS='|' read -r name sdc corner expected <<< "$$case"; \
		if ( $(call check_sdc,str_partition,$$sdc,$(H_PART)/final.v,$(H_PART)/final_$$corner.spef,,$(H_FAULTS)/$$name.slacks,$(H_FAULT_BASE).$$corner.held.slacks,$(H_FAULTS)/$$name.log,,$$corner) ) \
			> $(H_FAULTS)/$$name.out 2>&1; then \
			echo "handoff-faults: $$name passed the SDC check at the $$corner corner"; status=1; \
		elif ! grep -q "$$expected" $(H_FAULTS)/$$name.out; then \
			echo "handoff-faults: $$name failed without '$$expected'"; cat $(H_FAULTS)/$$name.out; status=1; \
		else \
			echo "handoff-faults: $$name fails the SDC check at the $$corner corner, as it must"; \
		fi; \
	done; \
	exit $$status

# MANIFEST must not be written for views timed with other constraints than
# the levels' sign-off, here with the modes of both levels swapped.
handoff-views-faults: handoff-constraints-faults
handoff-constraints-faults:
	@mkdir -p $(H_FAULTS)
	@if python3 scripts/handoff_manifest.py write --folder $(H_FAULTS) --commit $(HANDOFF_COMMIT) \
		--partition $(H_PART) $(HANDOFF_PARTITION_RUN) $(HANDOFF_PARTITION_COMMIT) \
		--top $(H_TOP) $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_COMMIT) \
		--partition-sdc $(HANDOFF_PARTITION_SHIFT_SDC) $(HANDOFF_PARTITION_FUNC_SDC) \
		--top-sdc $(HANDOFF_TOP_SHIFT_SDC) $(HANDOFF_TOP_FUNC_SDC) \
		--signoff $(HANDOFF_PARTITION_SIGNOFF) $(HANDOFF_TOP_SIGNOFF) $(H_VIEWS) > $(H_FAULTS)/constraints.out 2>&1; then \
		echo "handoff-faults: swapped modes passed the constraints check"; exit 1; \
	elif ! grep -q "FAIL, 4 faults against" $(H_FAULTS)/constraints.out; then \
		echo "handoff-faults: swapped modes failed for another reason"; cat $(H_FAULTS)/constraints.out; exit 1; \
	fi
	@echo "handoff-faults: swapped modes fail the constraints check, as they must"

# The view check must fail on an abstract whose supply pins are on
# TopMetal1, on a Liberty cell that lacks a port, and on a fast view
# that is taken for the slow one.
handoff-views-faults: handoff-top-views-faults
handoff-top-views-faults: $(H_TOP_VIEW_FILES)
	@mkdir -p $(H_FAULTS)
	@sed -e 's/LAYER TopMetal2 ;/LAYER TopMetal1 ;/' $(HANDOFF)/str_top.lef > $(H_FAULTS)/supply_layer.lef
	@sed -e 's/pin("sym_first")/pin("sym_firsz")/' $(HANDOFF)/str_top_slow.lib > $(H_FAULTS)/missing_port.lib
	@status=0; \
	for case in \
		"supply_layer|no power pin on TopMetal2|$(H_FAULTS)/supply_layer.lef|$(HANDOFF)/str_top_slow.lib" \
		"missing_port|lacks 1 ports: sym_first|$(HANDOFF)/str_top.lef|$(H_FAULTS)/missing_port.lib" \
		"corner|nom_voltage 1.32 differs|$(HANDOFF)/str_top.lef|$(HANDOFF)/str_top_fast.lib=$(HANDOFF)/str_partition_slow.lib"; do \
		IFS='|' read -r name expected lef liberty <<< "$$case"; \
		if $(call check_top_views,$$lef,$$liberty) > $(H_FAULTS)/$$name.out 2>&1; then \
			echo "handoff-faults: $$name passed the view check"; status=1; \
		elif ! grep -q "$$expected" $(H_FAULTS)/$$name.out; then \
			echo "handoff-faults: $$name failed without '$$expected'"; cat $(H_FAULTS)/$$name.out; status=1; \
		else \
			echo "handoff-faults: $$name fails the view check, as it must"; \
		fi; \
	done; \
	exit $$status

handoff: handoff-views
handoff-faults: handoff-views-faults
