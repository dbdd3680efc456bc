# Cross-domain reset races at one clock edge (tests/reset_race): each case
# runs the top in several lanes that differ only in where the reset lands
# against the edge. Every case runs, and a failing one fails reset-race.
RESET_RACE_CASES := launch finish table_write
RESET_RACE_TARGETS := $(addprefix reset-race-,$(RESET_RACE_CASES))
# The sources and the probes of internal names can be given on the command
# line, to run the bench on another tree's RTL.
RESET_RACE_RTL = $(TOP_RTL)
RESET_RACE_PROBES = tests/reset_race/reset_race_probes.sv
RESET_RACE_OUT = build/reset_race
RESET_RACE_BENCH = tests/reset_race/reset_race_memory.sv $(RESET_RACE_PROBES) tests/reset_race/reset_race_tb.sv
RESET_RACE_FILES = $(LINT_MODELS) $(RESET_RACE_RTL) $(RESET_RACE_BENCH)

# $(call reset_race,CASE)
reset_race = $(call simulate,reset_race_tb,$(RESET_RACE_OUT)/$(1),$(RESET_RACE_FILES),+case=$(1),reset race $(1): PASS)

.PHONY: reset-race reset-race-faults $(RESET_RACE_TARGETS)

reset-race reset-race-faults $(RESET_RACE_TARGETS): SIM_THREADS = 2

reset-race:
	@status=0; \
	$(foreach case,$(RESET_RACE_CASES),$(call reset_race,$(case)) || status=1;) \
	exit $$status

$(RESET_RACE_TARGETS): reset-race-%:
	@$(call reset_race,$*)

# Faults of the reset scheme. Each patch in tests/cases/reset_race_faults/
# puts one back into a copy of rtl/ and names in its first line
# ("# fails: CASE") the case that must end in FAIL on it. A fault that
# passes, a run that ends in neither verdict and a patch that does not
# apply or names no case all fail the target.
RESET_RACE_FAULTS := $(basename $(notdir $(sort $(wildcard tests/cases/reset_race_faults/*.patch))))
RESET_RACE_FAULT_DIR := build/reset_race_faults

# $(call reset_race_fault_case,NAME)
reset_race_fault_case = $(shell sed -n '1s/^\# fails: //p' tests/cases/reset_race_faults/$(1).patch)

# $(call reset_race_fault,NAME,CASE)
reset_race_fault = ( \
	out=$(RESET_RACE_FAULT_DIR)/$(1) && \
	$(if $(filter $(2),$(RESET_RACE_CASES)),true,{ echo "reset race fault $(1): names no case"; exit 1; }) && \
	rm -rf $$out && mkdir -p $$out && cp -a rtl $$out/ && \
	patch -p1 -s -d $$out --no-backup-if-mismatch < tests/cases/reset_race_faults/$(1).patch && \
	if $(call simulate,reset_race_tb,$(RESET_RACE_FAULT_DIR)/$(1)/$(2),$(LINT_MODELS) \
		$(patsubst rtl/%,$(RESET_RACE_FAULT_DIR)/$(1)/rtl/%,$(TOP_RTL)) $(RESET_RACE_BENCH),+case=$(2),reset race $(2): PASS); then \
		echo "reset race fault $(1): not caught by $(2)"; exit 1; \
	elif grep -q '^reset race $(2): FAIL' $$out/$(2)/sim.log; then \
		echo "reset race fault $(1): caught by $(2)"; \
	else \
		echo "reset race fault $(1): $(2) ended in neither verdict"; exit 1; \
	fi )

reset-race-faults:
	@[ -n "$(RESET_RACE_FAULTS)" ] || { echo "reset race faults: no patch"; exit 1; }
	@status=0; \
	$(foreach fault,$(RESET_RACE_FAULTS),$(call reset_race_fault,$(fault),$(call reset_race_fault_case,$(fault))) || status=1;) \
	[ $$status -eq 0 ] && echo "reset race faults: all $(words $(RESET_RACE_FAULTS)) caught"
