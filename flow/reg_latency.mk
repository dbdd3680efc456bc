# Register port latency under sample traffic (tests/reg_latency): every
# access from reg_req to reg_ack against its bound, in the sustained
# workload and while all carriers catch up together, each with a few host
# seeds. Every run runs, and a failing one fails reg-latency.
REG_LATENCY_CASES := workload allstart
REG_LATENCY_SEEDS := 1 2 3 4
REG_LATENCY_OUT = build/reg_latency
REG_LATENCY_FILES = $(LINT_MODELS) $(TOP_RTL) tests/reg_latency/reg_latency_probes.sv tests/reg_latency/reg_latency_tb.sv

# $(call reg_latency,CASE,SEED,OUT,PLUSARGS)
reg_latency = $(call simulate,reg_latency_tb,$(3),$(REG_LATENCY_FILES),+case=$(1) +host_seed=$(2) $(4),reg latency $(1): PASS)

.PHONY: reg-latency reg-latency-fault

reg-latency reg-latency-fault: SIM_THREADS = 2

reg-latency:
	@status=0; \
	$(foreach case,$(REG_LATENCY_CASES),$(foreach seed,$(REG_LATENCY_SEEDS),\
		$(call reg_latency,$(case),$(seed),$(REG_LATENCY_OUT)/$(case)_$(seed)) || status=1;)) \
	exit $$status

# With every bound one clk cycle lower the workload must fail.
reg-latency-fault:
	@$(call expect_failure,$(call reg_latency,workload,1,$(REG_LATENCY_OUT)/fault,+lower=1),bounds one clk cycle lower,$(REG_LATENCY_OUT)/fault,reg latency workload: FAIL. register: [0-9]* accesses over the bound)
