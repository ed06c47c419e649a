# OWN CHECKS ON THE GRADE'S LAYOUT
# The project's checks, pointed at the grade's layout and sources and run at its clk_hi
# period and phase limit. A check of the layout runs in a make pointed at the grade, which
# brings the layout up to date first. Power is taken in func_high only.
GRADE_CHECKS_DIR := $(GRADE_WORK)/checks
GRADE_SOURCES = $(GRADE_RTL_FILES) $(GRADE_SOURCE)/tb/models/fakeregfile_128x64.sv $(GRADE_SOURCE)/tb/models/kit_cells.sv

.PHONY: grade-checks grade-clock-check grade-slvt-share grade-switchover-layout grade-four-state grade-scan-shift \
	grade-power grade-timeout-drain grade-drain-figures grade-drain-clears

# The make's settings point the constraint and flow script folders at the grade's copy.
grade-clock-check: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) clock-check

grade-slvt-share: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) slvt-share

grade-switchover-layout: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) switchover-layout CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECKS_SOURCES="$(GRADE_SOURCES)" \
	  CHECKS_MODEL_DIR=$(GRADE_SOURCE)/model LAYOUT_SWITCH_PACKAGE=$(GRADE_SOURCE)/rtl/flow_counter_pkg.sv \
	  CHECKS_HI_PERIOD_NS=$(GRADE_PERIOD_NS) CHECKS_MIN_PHASE_PS=$(GRADE_MIN_PHASE_PS)

grade-four-state: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory four-state CHECKS_DIR=$(GRADE_CHECKS_DIR) FOUR_STATE_SOURCES="$(GRADE_SOURCES)" \
	  CHECKS_HI_PERIOD_NS=$(GRADE_PERIOD_NS)

# The shift script passes its bench no period, so clk_hi runs at the release's there. In
# scan_shift the test muxes give every register scan_clk, whatever clk_hi runs at.
grade-scan-shift: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) scan-shift CHECKS_DIR=$(GRADE_CHECKS_DIR)

# Power comes from the full workload run in func_high, as the sign-off takes it, and from
# the release's runs in the other modes when GRADE_POWER_MODES names them.
GRADE_POWER_MODES ?= func_high

grade-power: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) power-modes POWER_DIR=$(GRADE_WORK)/power POWER_MODES="$(GRADE_POWER_MODES)" \
	  POWER_RECORD_NAME=flow_counter_1250 POWER_RECORD_MACRO_MW=$(GRADE_MACRO_MW) POWER_HI_PERIOD_NS=$(GRADE_PERIOD_NS) POWER_SDC_DIR=$(GRADE_SOURCE)/constraints \
	  POWER_FILES_workload="$(GRADE_SOURCE)/rtl/flow_counter_pkg.sv $(GRADE_SOURCE)/tb/flow_counter_tb.sv scripts/power_workload_dump.sv"

# Every check runs whatever the others gave, and the target fails if any failed.
grade-checks:
	status=0; \
	$(MAKE) --no-print-directory grade-clock-check || status=1; \
	$(MAKE) --no-print-directory grade-slvt-share || status=1; \
	$(MAKE) --no-print-directory -k grade-switchover-layout grade-four-state grade-scan-shift grade-power \
	  grade-timeout-drain || status=1; \
	exit $$status

# TIMEOUT DRAIN AND THE BENCH AT 1.125 GHz
# The sign-off runs the grade's bench at 800 ps. The grade also runs every sign-off run of
# the bench, as released, at 888.9 ps (tb/run_bench.sh), so that a part of the grade can
# take release 1.1's clock. The workload at both clocks must send all 1,024 timeouts
# within the bench's bound of 16 passes, and the target prints the drain of each.
GRADE_DRAIN_DIR := $(GRADE_WORK)/timeout_drain
GRADE_DRAIN_PASSES := 40
GRADE_DRAIN_FLOWS := 1024

grade-timeout-drain: $(GRADE_DESIGN)
	rm -rf $(GRADE_DRAIN_DIR)
	mkdir -p $(GRADE_DRAIN_DIR)
	BENCH_BUILD=$(abspath $(GRADE_DRAIN_DIR))/bench $(GRADE_SOURCE)/tb/run_bench.sh > $(GRADE_DRAIN_DIR)/bench_0.8889.txt \
	  || { cat $(GRADE_DRAIN_DIR)/bench_0.8889.txt; exit 1; }
	tail -n 1 $(GRADE_DRAIN_DIR)/bench_0.8889.txt
	cp $(GRADE_DRAIN_DIR)/bench/test_workload.log $(GRADE_DRAIN_DIR)/workload_0.8889.log
	timeout 600 $(GRADE_DRAIN_DIR)/bench/obj/Vflow_counter_tb +test=workload +period_ns=$(GRADE_PERIOD_NS) \
	  > $(GRADE_DRAIN_DIR)/workload_$(GRADE_PERIOD_NS).log 2>&1
	for period in $(GRADE_PERIOD_NS) 0.8889; do \
	  log=$(GRADE_DRAIN_DIR)/workload_$$period.log; \
	  test "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" || exit 1; \
	  ! grep -q "BENCH FAIL" $$log || exit 1; \
	  grep -q " $(GRADE_DRAIN_FLOWS) timeouts, 0 sweeper errors, $(GRADE_DRAIN_FLOWS) flows checked exactly" $$log || exit 1; \
	  echo "timeout_drain at $$period ns: $$(grep -h -o 'every idle flow timed out within [0-9.]* passes' $$log)," \
	    "$$(grep -h -o 'update_rate_pct [0-9.]*' $$log)"; \
	done

# DRAIN FIGURES
# The grade's bench with scripts/drain_probe.sv bound into the design and the bound raised
# to GRADE_DRAIN_PASSES, so that the figures run to the last timeout: the workload at the
# grade's clock and at release 1.1's, and for each pass after the load the timeouts granted
# by row, the refused requests and the occupancy of the timeout queue and the FIFO
# (scripts/drain_figures.py). The run record of the drain quotes these tables.
GRADE_FIGURES_DIR := $(GRADE_WORK)/drain_figures
GRADE_FIGURES_PERIODS := $(GRADE_PERIOD_NS) 0.8889

grade-drain-figures: $(GRADE_DESIGN)
	rm -rf $(GRADE_FIGURES_DIR)
	mkdir -p $(GRADE_FIGURES_DIR)
	cp -r $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(GRADE_FIGURES_DIR)/
	sed -i "s/all_idle_timeouts(16);/all_idle_timeouts($(GRADE_DRAIN_PASSES));/" $(GRADE_FIGURES_DIR)/tb/flow_counter_tb.sv
	grep -q "all_idle_timeouts($(GRADE_DRAIN_PASSES));" $(GRADE_FIGURES_DIR)/tb/flow_counter_tb.sv
	( cd $(GRADE_FIGURES_DIR) && verilator --binary --timing -Wno-fatal -j 4 --top-module flow_counter_tb -f tb/bench.f \
	    $(abspath scripts/drain_probe.sv) -Mdir obj > build.log 2>&1 ) || { tail -5 $(GRADE_FIGURES_DIR)/build.log; exit 1; }
	for period in $(GRADE_FIGURES_PERIODS); do \
	  ( cd $(GRADE_FIGURES_DIR) && timeout 600 obj/Vflow_counter_tb +test=workload +period_ns=$$period > run_$$period.log 2>&1 ) || exit 1; \
	  test "$$(grep -v '^- ' $(GRADE_FIGURES_DIR)/run_$$period.log | tail -n 1)" = "BENCH PASS" || exit 1; \
	  python3 scripts/drain_figures.py $(GRADE_FIGURES_DIR)/run_$$period.log > $(GRADE_FIGURES_DIR)/figures_$$period.txt || exit 1; \
	  echo "drain figures at $$period ns: $(GRADE_FIGURES_DIR)/figures_$$period.txt"; \
	  head -n 1 $(GRADE_FIGURES_DIR)/figures_$$period.txt; \
	done

# DRAIN WITH A HOST THAT CLEARS
# A copy of the grade's bench (grade_1250/tests/host_clears.patch) sends a read-and-clear for
# each flow as its timeout arrives, so that eviction records share the stream during the
# drain, with the bound raised to 40 passes. It prints the drain at both clocks and fails
# unless every timeout is sent. The specification's known risks quote it.
GRADE_CLEARS_DIR := $(GRADE_WORK)/drain_clears

grade-drain-clears: $(GRADE_DESIGN)
	rm -rf $(GRADE_CLEARS_DIR)
	mkdir -p $(GRADE_CLEARS_DIR)
	cp -r $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(GRADE_CLEARS_DIR)/
	patch -p1 --no-backup-if-mismatch -s -d $(GRADE_CLEARS_DIR) < grade_1250/tests/host_clears.patch
	( cd $(GRADE_CLEARS_DIR) && verilator --binary --timing -Wno-fatal -j 4 --top-module flow_counter_tb -f tb/bench.f \
	    -Mdir obj > build.log 2>&1 ) || { tail -5 $(GRADE_CLEARS_DIR)/build.log; exit 1; }
	for period in $(GRADE_FIGURES_PERIODS); do \
	  log=$(abspath $(GRADE_CLEARS_DIR))/run_$$period.log; \
	  ( cd $(GRADE_CLEARS_DIR) && timeout 600 obj/Vflow_counter_tb +test=workload +period_ns=$$period > $$log 2>&1 ) || exit 1; \
	  test "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" || exit 1; \
	  grep -q " $(GRADE_DRAIN_FLOWS) timeouts, 0 sweeper errors" $$log || exit 1; \
	  echo "drain with host clears at $$period ns: $$(grep -h -o 'every idle flow timed out within [0-9.]* passes' $$log)"; \
	done
