# The testbench in the team simulator: every run from a random two-state start, the
# workload and ISA runs at NUM_REGS = 6, and the four-state output check.
# Uses the variables and the bench_runs macro of tb/bench.mk.

.PHONY: bench-sim bench-regs6 xcheck

# The team simulator, from a random two-state start of the cluster
BENCH_SIM_SEED := 1
BENCH_SIM := poppy sim --top $(BENCH_TOP) --two-state=random:$(BENCH_SIM_SEED) \
  --two-state-module pec_cluster $(BENCH_DEFINES) $(BENCH_KIT) $(BENCH_RTL) $(BENCH_FILES)

bench-sim: $(BENCH_RTL) $(BENCH_FILES)
	$(call bench_runs,sim,$(BENCH_RUNS),$(BENCH_SIM))

# NUM_REGS = 6 for the bench's model and, through a second top, for the cluster
BENCH_REGS6_RUNS := test=workload test=isa
BENCH_REGS6 := poppy sim --top pec_num_regs -G NUM_REGS=6 $(BENCH_DEFINES) \
  $(BENCH_KIT) $(BENCH_RTL) $(BENCH_FILES) tb/pec_num_regs.sv

bench-regs6: $(BENCH_RTL) $(BENCH_FILES) tb/pec_num_regs.sv
	$(call bench_runs,regs6,$(BENCH_REGS6_RUNS),$(BENCH_REGS6))

# Four states: no control output unknown once reset has acted
xcheck: $(BENCH_RTL) tb/pec_xcheck_tb.sv
	$(call bench_runs,xcheck,xcheck,poppy sim --top pec_xcheck_tb $(BENCH_DEFINES) $(BENCH_KIT) $(BENCH_RTL) tb/pec_xcheck_tb.sv)
