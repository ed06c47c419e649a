# Testbench runs in the team's simulator, Poppy. Include from the Makefile, or run
# make -f tools/bench.mk bench-sim. Each run writes build/bench-sim/RUN.log.
BENCH_SIM_DIR ?= build/bench-sim
BENCH_PERIOD_NS ?= 0.8889
BENCH_RUNS ?= workload sweep_bound overflow read_clear cancel ecc reset_core reset_dma \
	reset_overlap config random_1 random_2

bench_plusargs = $(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1))

.PHONY: bench-sim
bench-sim: $(addprefix $(BENCH_SIM_DIR)/,$(addsuffix .log,$(BENCH_RUNS)))
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_SIM_DIR)/$$run.log; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else failed=$$((failed + 1)); echo "FAIL $$run"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A run that exits with an error keeps its log, so the summary above reports it.
$(BENCH_SIM_DIR)/%.log: tb/bench.f tb/flow_counter_tb.sv $(wildcard tb/models/*.sv rtl/*.sv)
	@mkdir -p $(BENCH_SIM_DIR)
	-poppy sim -f tb/bench.f --top flow_counter_tb --seed 1 $(call bench_plusargs,$*) \
	  +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1
