# Synthesis, layout, simulation and equivalence tools

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TOOL_THREADS ?= 8

# what each stage key records of the tools
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -n 1)
PNR_VERSION = $(shell $(PNR) --version 2>&1 | head -n 1)
SIM_VERSION = $(shell $(SIM) --version 2>&1 | head -n 1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1 | head -n 1)

# layout scripts: $(PNR_RUN) SCRIPT.tcl
PNR_RUN = $(PNR) -threads $(TOOL_THREADS) -no_splash -exit

# kit views for synthesis and equivalence, slow corner
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_CORNER := slow_1p08V_125C
SYNTH_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(SYNTH_CORNER).lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(SYNTH_CORNER).lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(SYNTH_CORNER).lib
SYNTH_FILES := tools/synth.tcl tools/tools.mk

# Synthesis of one level into folder OUT:
#   $(call synthesize,TOP,OUT,SDC,RTL[,BLACK BOX[,ITS LIBERTY[,ARRAY NAMES[,EFFORT]]]])
# ARRAY NAMES is words (the default) or flat, EFFORT the tool's effort
# (medium unless given); see synth.tcl.
synthesize = \
	mkdir -p $(2) && \
	$(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) threads=$(TOOL_THREADS) \
		$(if $(5),box=$(5)) $(if $(6),box_lib=$(6)) $(if $(7),names=$(7)) $(if $(8),effort=$(8)) $(4) > $(2)/synth.log 2>&1 || \
	{ tail -n 30 $(2)/synth.log; exit 1; }

# Synthesis of a small combinational module onto the cells named, for an
# ECO on spare cells, in folder OUT; modules named in KEEP are built alone:
#   $(call synthesize_cells,TOP,OUT,CELLS,KEEP,RTL)
synthesize_cells = \
	mkdir -p $(2) && \
	$(SYNTH) tools/synth_cells.tcl top=$(1) out=$(2) cells="$(3)" $(if $(4),keep="$(4)") threads=$(TOOL_THREADS) \
		$(5) > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }

# Equivalence of NETLIST with the RTL, in folder WORK:
#   $(call equivalence,TOP,WORK,NETLIST,RTL,STAGES,CLOCKS,RESETS,CONSTANTS,REMOVED PORTS)
# The reference is written afresh from the RTL, without the removed outputs.
EQUIV_FILES := tools/eqcheck_job.py tools/tools.mk
equivalence = \
	rm -rf $(2) && mkdir -p $(2)/reference && \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) \
		$(addprefix --remove-port ,$(9)) --ignore-assertions \
		--findings $(2)/reference/reference.found -o $(2)/reference/reference.v $(4) \
		> $(2)/reference/ref.log 2>&1 || { cat $(2)/reference/ref.log; exit 1; } && \
	python3 tools/eqcheck_job.py --work $(2) --top $(1) --threads $(TOOL_THREADS) \
		--reference $(2)/reference/reference.v --netlist $(3) \
		$(if $(5),--stages $(5)) $(addprefix --lib ,$(SYNTH_LIBS)) \
		$(addprefix --clock ,$(6)) $(addprefix --reset ,$(7)) $(addprefix --constant ,$(8)) \
		$(addprefix --remove-port ,$(9)) && \
	$(call run_equivalence,$(2),$(3))

# Equivalence of NETLIST with GOLDEN, a netlist already proved equal to the
# RTL, register by register:
#   $(call equivalence_netlists,TOP,WORK,NETLIST,GOLDEN,CLOCKS,CONSTANTS,REMOVED PORTS)
equivalence_netlists = \
	rm -rf $(2) && mkdir -p $(2) && \
	python3 tools/eqcheck_job.py --work $(2) --top $(1) --threads $(TOOL_THREADS) \
		--golden $(4) --netlist $(3) $(addprefix --lib ,$(SYNTH_LIBS)) \
		$(addprefix --clock ,$(5)) $(addprefix --constant ,$(6)) $(addprefix --remove-port ,$(7)) && \
	$(call run_equivalence,$(2),$(3))

# Only exit 0 is a proof; 2 (no answer) fails like a difference.
run_equivalence = \
	work=$$(realpath $(1)) && cd $$work && $(EQUIV) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -n 3 $$work/run.log; \
	if [ $$status -ne 0 ]; then echo "equivalence of $(2): eqcheck exit $$status, not proved"; exit 1; fi

# Four-state simulation of bench TOP in folder OUT, with netlists on the
# kit's cell models, which run untimed:
#   $(call simulate,TOP,OUT,FILES,PLUSARGS,PASS LINE)
# It passes on exit 0 with the bench's own PASS line in the log, so a run
# that stops early fails.
SIM_THREADS ?= 4
SIM_SEED ?= 1
simulate = ( \
	mkdir -p $(2) && printf '%s\n' $(3) > $(2)/files.f && \
	start=$$EPOCHREALTIME && \
	$(SIM) sim -f $(2)/files.f --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
		-nospecify --timescale 1ns/1ps $(4) > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -E 'PASS|FAIL' $(2)/sim.log; \
	awk -v start=$$start -v end=$$EPOCHREALTIME -v status=$$status \
		'BEGIN { printf "simulation of $(1) in $(2): exit %d, %.1f s\n", status, end - start }'; \
	[ $$status -eq 0 ] && grep -q '^$(5)' $(2)/sim.log )
