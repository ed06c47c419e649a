# TIMEOUT DRAIN AND SINK MODES OF THE DERIVATIVE
# The sign-off takes twelve runs of the derivative's bench. Every run of tb/run_bench.sh runs
# here at the base clk_hi period, and the workload's and the host-clears drain must end
# within DERIV_DRAIN_BOUND passes. The sweep_bound and sweep_sink runs print their longest
# pass, which must stay within MIN_SWEEP_PERIOD with every sink, loaded and at zero load.
# The bench's list has zero load for the stalled sink and the DMA reset only, so the full,
# half-rate and slow sinks run at zero load here too, on the same build.
DERIV_DRAIN_DIR := $(DERIV_WORK)/timeout_drain
DERIV_DRAIN_PERIOD_NS := 0.8889
DERIV_DRAIN_BOUND := 16
DERIV_DRAIN_FLOWS := 1024
DERIV_SWEEP_BOUND := 2200

# Label and log of each run with a longest pass. The log names follow tb/run_bench.sh.
DERIV_PASS_RUNS := \
	sweep_bound:test_sweep_bound \
	sink_full:test_sweep_sink \
	sink_half:test_sweep_sink,sink_half \
	sink_slow:test_sweep_sink,sink_half,sink_every_12 \
	sink_stalled:test_sweep_sink,sink_stall \
	sink_dma_reset:test_sweep_sink,sink_dma_reset \
	sink_full_zero_load:test_sweep_sink,zero_load \
	sink_half_zero_load:test_sweep_sink,sink_half,zero_load \
	sink_slow_zero_load:test_sweep_sink,sink_half,sink_every_12,zero_load \
	sink_stalled_zero_load:test_sweep_sink,sink_stall,zero_load \
	sink_dma_reset_zero_load:test_sweep_sink,sink_dma_reset,zero_load
DERIV_ZERO_LOAD_RUNS := "+zero_load" "+sink=half +zero_load" "+sink=half +sink_every=12 +zero_load"

# The copy is brought up to date first, unless DERIV_SOURCE names a folder of its own.
DERIV_CHECKS_COPY = $(if $(filter $(DERIV_WORK)/source,$(DERIV_SOURCE)),$(DERIV_DESIGN))

.PHONY: derivative-timeout-drain derivative-drain-figures

derivative-timeout-drain: $(DERIV_CHECKS_COPY)
	rm -rf $(DERIV_DRAIN_DIR)
	mkdir -p $(DERIV_DRAIN_DIR)
	BENCH_BUILD=$(abspath $(DERIV_DRAIN_DIR))/bench BENCH_PERIOD_NS=$(DERIV_DRAIN_PERIOD_NS) \
	  $(DERIV_SOURCE)/tb/run_bench.sh > $(DERIV_DRAIN_DIR)/bench.txt || { cat $(DERIV_DRAIN_DIR)/bench.txt; exit 1; }
	echo "bench at $(DERIV_DRAIN_PERIOD_NS) ns: $$(tail -n 1 $(DERIV_DRAIN_DIR)/bench.txt)"

# DRAINS
	for test in workload host_clears; do \
	  log=$(DERIV_DRAIN_DIR)/bench/test_$$test.log; \
	  test "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" || exit 1; \
	  ! grep -q "BENCH FAIL" $$log || exit 1; \
	  passes=$$(grep -h -o 'every idle flow timed out within [0-9.]* passes' $$log | grep -o '[0-9.]*'); \
	  test -n "$$passes" || { echo "$$test: no drain figure in $$log"; exit 1; }; \
	  echo "$$test at $(DERIV_DRAIN_PERIOD_NS) ns: every idle flow timed out within $$passes passes"; \
	  awk -v passes=$$passes 'BEGIN { exit !(passes <= $(DERIV_DRAIN_BOUND)) }' \
	    || { echo "$$test: drain of $$passes passes, more than $(DERIV_DRAIN_BOUND)"; exit 1; }; \
	done
	grep -q " $(DERIV_DRAIN_FLOWS) timeouts, 0 sweeper errors, $(DERIV_DRAIN_FLOWS) flows checked exactly" \
	  $(DERIV_DRAIN_DIR)/bench/test_workload.log
	echo "workload at $(DERIV_DRAIN_PERIOD_NS) ns: $$(grep -h -o 'update_rate_pct [0-9.]*' $(DERIV_DRAIN_DIR)/bench/test_workload.log)"

# SINK MODES AT ZERO LOAD
	for args in $(DERIV_ZERO_LOAD_RUNS); do \
	  name=$$(echo "test=sweep_sink $$args" | tr -d '+' | tr ' =' ',_'); \
	  timeout 600 $(DERIV_DRAIN_DIR)/bench/obj/Vflow_counter_tb +test=sweep_sink $$args +period_ns=$(DERIV_DRAIN_PERIOD_NS) \
	    > $(DERIV_DRAIN_DIR)/bench/$$name.log 2>&1 || { tail -5 $(DERIV_DRAIN_DIR)/bench/$$name.log; exit 1; }; \
	done

# LONGEST PASSES
	for run in $(DERIV_PASS_RUNS); do \
	  label=$${run%%:*}; \
	  log=$(DERIV_DRAIN_DIR)/bench/$${run#*:}.log; \
	  test "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" || { echo "$$label: no BENCH PASS in $$log"; exit 1; }; \
	  ! grep -q "BENCH FAIL" $$log || exit 1; \
	  cycles=$$(grep -h '^FIGURE sweep_cycles ' $$log | awk '{ print $$3 }'); \
	  test -n "$$cycles" || { echo "$$label: no sweep_cycles figure in $$log"; exit 1; }; \
	  echo "$$label at $(DERIV_DRAIN_PERIOD_NS) ns: longest pass $$cycles core cycles"; \
	  test $$cycles -le $(DERIV_SWEEP_BOUND) \
	    || { echo "$$label: a pass of $$cycles cycles, more than $(DERIV_SWEEP_BOUND)"; exit 1; }; \
	done

# DRAIN FIGURES
# The derivative's bench with scripts/drain_probe.sv bound into the design and the workload's
# bound raised to DERIV_FIGURES_PASSES, so that the figures run to the last timeout. For each
# pass after the load, scripts/drain_figures.py gives the timeouts granted by row, the
# refused requests and the occupancy of the timeout queue and the FIFO. Every row holds a
# flow with eight banks. The queue's peak is taken over every cycle of each pass.
DERIV_FIGURES_DIR := $(DERIV_WORK)/drain_figures
DERIV_FIGURES_PASSES := 40
DERIV_FIGURES_ROWS := 128
DERIV_QUEUE_DEPTH := 32

derivative-drain-figures: $(DERIV_CHECKS_COPY)
	rm -rf $(DERIV_FIGURES_DIR)
	mkdir -p $(DERIV_FIGURES_DIR)
	cp -r $(DERIV_SOURCE)/rtl $(DERIV_SOURCE)/tb $(DERIV_FIGURES_DIR)/
	sed -i "s/all_idle_timeouts(16);/all_idle_timeouts($(DERIV_FIGURES_PASSES));/" $(DERIV_FIGURES_DIR)/tb/flow_counter_tb.sv
	grep -q "all_idle_timeouts($(DERIV_FIGURES_PASSES));" $(DERIV_FIGURES_DIR)/tb/flow_counter_tb.sv
	( cd $(DERIV_FIGURES_DIR) && verilator --binary --timing -Wno-fatal -j 4 --top-module flow_counter_tb -f tb/bench.f \
	    $(abspath scripts/drain_probe.sv) -Mdir obj > build.log 2>&1 ) || { tail -5 $(DERIV_FIGURES_DIR)/build.log; exit 1; }
	( cd $(DERIV_FIGURES_DIR) && timeout 600 obj/Vflow_counter_tb +test=workload +period_ns=$(DERIV_DRAIN_PERIOD_NS) \
	    > run.log 2>&1 ) || { tail -5 $(DERIV_FIGURES_DIR)/run.log; exit 1; }
	test "$$(grep -v '^- ' $(DERIV_FIGURES_DIR)/run.log | tail -n 1)" = "BENCH PASS"
	python3 scripts/drain_figures.py $(DERIV_FIGURES_DIR)/run.log --rows $(DERIV_FIGURES_ROWS) > $(DERIV_FIGURES_DIR)/figures.txt
	cat $(DERIV_FIGURES_DIR)/figures.txt
	awk 'NR > 2 { if ($$8 > peak) peak = $$8; passes++ } \
	  END { if (passes == 0) { print "drain figures: no pass after the load"; exit 1 } \
	    printf "timeout queue peak %d of $(DERIV_QUEUE_DEPTH) over %d passes after the load\n", peak, passes; \
	    exit !(peak <= $(DERIV_QUEUE_DEPTH)) }' $(DERIV_FIGURES_DIR)/figures.txt
