# Cross-domain reset races at one clock edge (tests/reset_race): each case
# runs the top in four lanes that differ only in where the reset lands
# against the edge. Every case runs, and a failing one fails reset-race.
RESET_RACE_CASES := launch finish table_write
RESET_RACE_TARGETS := $(addprefix reset-race-,$(RESET_RACE_CASES))
# The sources and the probes of internal names can be given on the command
# line, to run the bench on another tree's RTL.
RESET_RACE_RTL = $(TOP_RTL)
RESET_RACE_PROBES = tests/reset_race/reset_race_probes.sv
RESET_RACE_OUT = build/reset_race
RESET_RACE_FILES = $(LINT_MODELS) $(RESET_RACE_RTL) tests/reset_race/reset_race_memory.sv $(RESET_RACE_PROBES) \
	tests/reset_race/reset_race_tb.sv

# $(call reset_race,CASE)
reset_race = $(call simulate,reset_race_tb,$(RESET_RACE_OUT)/$(1),$(RESET_RACE_FILES),+case=$(1),reset race $(1): PASS)

.PHONY: reset-race $(RESET_RACE_TARGETS)

reset-race $(RESET_RACE_TARGETS): SIM_THREADS = 2

reset-race:
	@status=0; \
	$(foreach case,$(RESET_RACE_CASES),$(call reset_race,$(case)) || status=1;) \
	exit $$status

$(RESET_RACE_TARGETS): reset-race-%:
	@$(call reset_race,$*)
