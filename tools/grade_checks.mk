# OWN CHECKS ON THE GRADE'S LAYOUT
# The project's checks, pointed at the grade's layout and sources and run at its clk_hi
# period and phase limit. A check of the layout runs in a make pointed at the grade, which
# brings the layout up to date first. Power is taken in func_high only.
GRADE_CHECKS_DIR := $(GRADE_WORK)/checks
GRADE_SOURCES = $(GRADE_RTL_FILES) $(GRADE_SOURCE)/tb/models/fakeregfile_128x64.sv $(GRADE_SOURCE)/tb/models/kit_cells.sv

.PHONY: grade-checks grade-clock-check grade-slvt-share grade-switchover-layout grade-four-state grade-scan-shift \
	grade-power grade-timeout-drain grade-drain-figures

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

# The full workload stops at the bench's bound on the all-idle timeout drain at this clock
# (signoff/pending), so func_high runs the sign-off's power run, a shorter workload, over
# the cycles of its load, as the sign-off does.
GRADE_POWER_MODES ?= func_high
GRADE_POWER_RUN := +test=workload +frames=80

grade-power: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) power-modes POWER_DIR=$(GRADE_WORK)/power POWER_MODES="$(GRADE_POWER_MODES)" \
	  POWER_ARGS_func_high="$(GRADE_POWER_RUN) +period_ns=$(GRADE_PERIOD_NS)" \
	  POWER_WINDOW_func_high="load_start_ns load_end_ns" \
	  POWER_RUN_func_high="testbench run workload with +frames=80, clk_hi at $(GRADE_PERIOD_NS) ns, over its load" \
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

# TIMEOUT DRAIN AT THE GRADE'S CLOCK
# The bench holds the last timeout of the all-idle workload to 16 passes, which the
# specification derives for clk_hi at 1.125 GHz (signoff/pending). Two copies of the
# grade's bench run the workload at the grade's clock in Verilator, as the sign-off runs
# it: one with the bound as released, which must stop at it, and one with the bound raised
# to GRADE_DRAIN_PASSES, which must pass with every timeout sent. The bench itself stays.
GRADE_DRAIN_DIR := $(GRADE_WORK)/timeout_drain
GRADE_DRAIN_PASSES := 40
GRADE_DRAIN_FLOWS := 1024

grade-timeout-drain: $(GRADE_DESIGN)
	rm -rf $(GRADE_DRAIN_DIR)
	for bound in 16 $(GRADE_DRAIN_PASSES); do \
	  copy=$(GRADE_DRAIN_DIR)/bound_$$bound; \
	  mkdir -p $$copy; \
	  cp -r $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $$copy/; \
	  sed -i "s/all_idle_timeouts(16);/all_idle_timeouts($$bound);/" $$copy/tb/flow_counter_tb.sv; \
	  grep -q "all_idle_timeouts($$bound);" $$copy/tb/flow_counter_tb.sv || exit 1; \
	  ( cd $$copy && verilator --binary --timing -Wno-fatal -j 4 --top-module flow_counter_tb -f tb/bench.f \
	      -Mdir obj > build.log 2>&1 ) || { tail -5 $$copy/build.log; exit 1; }; \
	  status=0; \
	  ( cd $$copy && timeout 600 obj/Vflow_counter_tb +test=workload +period_ns=$(GRADE_PERIOD_NS) > run.log 2>&1 ) \
	    || status=$$?; \
	  echo $$status > $$copy/run.status; \
	done
	grep -q "BENCH FAIL at .*idle flows sent no timeout in 16 passes" $(GRADE_DRAIN_DIR)/bound_16/run.log
	echo "timeout_drain: the released bound of 16 passes stops the workload at $(GRADE_PERIOD_NS) ns"
	test "$$(cat $(GRADE_DRAIN_DIR)/bound_$(GRADE_DRAIN_PASSES)/run.status)" = 0
	test "$$(grep -v '^- ' $(GRADE_DRAIN_DIR)/bound_$(GRADE_DRAIN_PASSES)/run.log | tail -n 1)" = "BENCH PASS"
	! grep -q "BENCH FAIL" $(GRADE_DRAIN_DIR)/bound_$(GRADE_DRAIN_PASSES)/run.log
	grep -q " $(GRADE_DRAIN_FLOWS) timeouts, 0 sweeper errors, $(GRADE_DRAIN_FLOWS) flows checked exactly" \
	  $(GRADE_DRAIN_DIR)/bound_$(GRADE_DRAIN_PASSES)/run.log
	grep -h -o "every idle flow timed out within [0-9.]* passes\|FIGURE update_rate_pct [0-9.]*" \
	  $(GRADE_DRAIN_DIR)/bound_$(GRADE_DRAIN_PASSES)/run.log
	echo "timeout_drain: PASS with a bound of $(GRADE_DRAIN_PASSES) passes, all $(GRADE_DRAIN_FLOWS) timeouts sent"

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
