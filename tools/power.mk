POWER_DIR ?= build/power
POWER_RESULTS ?= $(FLOW_RESULTS)
POWER_NETLIST ?= $(POWER_RESULTS)/6_final.v
POWER_SPEF ?= $(POWER_RESULTS)/6_final.spef
POWER_CHAIN_FILE ?= $(POWER_RESULTS)/scan_chains.txt
POWER_MACRO_LIB ?= $(FLOW_MACRO_LIB)
POWER_SDC_DIR ?= constraints
POWER_MODES ?= func_high func_low scan_shift
POWER_THREADS ?= 4
POWER_SHIFT_CYCLES ?= 2000
POWER_RECORD ?= runs/signoff.csv
POWER_RECORD_NAME ?= flow_counter
POWER_RECORD_MACRO_MW ?= 3.0
POWER_HI_PERIOD_NS ?= 0.8889

# TT, the corner of the sign-off power check
POWER_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(POWER_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) $(abspath $(POWER_MACRO_LIB))
POWER_OPTIONS := --seed 1 --timescale-override 1ns/1ps --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
  -nospecify

# RUNS
# func_low runs the same workload with rate_select high from power-up, so that the core
# runs on clk_lo. The shift run starts from random flop contents in two states, so that no
# chain has to fill before its activity is that of a long shift.
POWER_BENCH_func_high = workload
POWER_BENCH_func_low = workload
POWER_BENCH_scan_shift = shift
POWER_ARGS_func_high = +test=workload +period_ns=$(POWER_HI_PERIOD_NS)
POWER_ARGS_func_low = +test=workload +rate_select=1 +period_ns=$(POWER_HI_PERIOD_NS)
POWER_ARGS_scan_shift = --two-state=random:1 --two-state-module flow_counter +cycles=$(POWER_SHIFT_CYCLES) +seed=1 \
  +hi_period_ns=$(POWER_HI_PERIOD_NS)
POWER_PERIOD_func_high = $(POWER_HI_PERIOD_NS)
POWER_PERIOD_func_low = 1.3333
POWER_PERIOD_scan_shift = 10.0
POWER_RUN_func_high = testbench run workload, clk_hi at $(POWER_HI_PERIOD_NS) ns
POWER_RUN_func_low = testbench run workload with +rate_select=1, clk_lo at 1.3333 ns
POWER_RUN_scan_shift = scan shift of random data into all chains, $(POWER_SHIFT_CYCLES) scan_clk cycles at 10 ns
# A mode may be timed over a window of its run, between two FIGURE lines that the run
# prints, in ns.
POWER_WINDOW_func_high ?=
POWER_WINDOW_func_low ?=
POWER_WINDOW_scan_shift ?=
POWER_FILES_workload = rtl/flow_counter_pkg.sv tb/flow_counter_tb.sv scripts/power_workload_dump.sv
# The register file's model, with the bench's logs where a copy's bench has them.
POWER_MACRO_MODEL ?= tb/models/fakeregfile_128x64.sv
POWER_FILES_shift = tests/system/scan_shift_tb.sv scripts/power_shift_dump.sv

.PHONY: power-modes
power-modes: $(POWER_NETLIST) $(POWER_SPEF) $(POWER_CHAIN_FILE) $(POWER_MACRO_LIB)
	rm -rf $(POWER_DIR)
	mkdir -p $(addprefix $(POWER_DIR)/,$(POWER_MODES))

# The flow may rewrite its results meanwhile, so every run reads one copy.
	cp $(POWER_NETLIST) $(POWER_DIR)/netlist.v
	cp $(POWER_SPEF) $(POWER_DIR)/netlist.spef
	cp $(POWER_CHAIN_FILE) $(POWER_DIR)/scan_chains.txt
	sha256sum $(POWER_NETLIST) $(POWER_SPEF) > $(POWER_DIR)/layout.sha

	python3 scripts/power_cell_models.py --netlist $(POWER_DIR)/netlist.v $(addprefix --lib ,$(POWER_LIBS)) \
	  --model fakeregfile_128x64 --output $(POWER_DIR)/cell_models.v

# The VCD reader of OpenSTA takes an identifier that begins with # after a real value for
# a time, so the real values of the register file model are dropped from the dump.
	chains=$$(cut -d' ' -f1 $(POWER_DIR)/scan_chains.txt | sort -u | wc -l); \
	$(foreach mode,$(POWER_MODES), \
	  run=$(POWER_DIR)/$(mode); \
	  printf '%s\n' $(POWER_DIR)/cell_models.v $(POWER_MACRO_MODEL) \
	    $(POWER_DIR)/netlist.v $(POWER_FILES_$(POWER_BENCH_$(mode))) > $$run/files.f; \
	  status=0; \
	  poppy sim -f $$run/files.f --top power_$(POWER_BENCH_$(mode))_dump $(POWER_OPTIONS) \
	    $(if $(filter shift,$(POWER_BENCH_$(mode))),-GCHAINS=$$chains) \
	    $(POWER_ARGS_$(mode)) +vcd=$$run/dump.vcd > $$run/simulation.log 2>&1 || status=$$?; \
	  echo $$status > $$run/simulation.status; \
	  if [ -f $$run/dump.vcd ]; then grep -v '^r' $$run/dump.vcd > $$run/activity.vcd; rm $$run/dump.vcd; fi; \
	  $(if $(POWER_WINDOW_$(mode)),python3 scripts/vcd_window.py --vcd $$run/activity.vcd --out $$run/window.vcd \
	    --log $$run/simulation.log --start $(word 1,$(POWER_WINDOW_$(mode))) --end $(word 2,$(POWER_WINDOW_$(mode))) \
	    > $$run/window.log 2>&1 && mv $$run/window.vcd $$run/activity.vcd || rm -f $$run/activity.vcd;) \
	  POWER_LIBERTY="$(POWER_LIBS)" POWER_NETLIST=$(POWER_DIR)/netlist.v POWER_SPEF=$(POWER_DIR)/netlist.spef \
	    POWER_SDC=$(POWER_SDC_DIR)/$(mode).sdc POWER_VCD=$$run/activity.vcd \
	    POWER_SCOPE=power_$(POWER_BENCH_$(mode))_dump/bench/dut \
	    sta -no_init -no_splash -exit scripts/power_modes.tcl > $$run/power.log 2>&1 || true;)

	python3 scripts/power_modes.py --work $(POWER_DIR) --record $(POWER_RECORD) --record-name $(POWER_RECORD_NAME) \
	  --record-macro-mw $(POWER_RECORD_MACRO_MW) \
	  --chain-file $(POWER_DIR)/scan_chains.txt --report $(POWER_DIR)/power_modes.txt \
	  $(foreach mode,$(POWER_MODES),--mode $(mode) $(POWER_PERIOD_$(mode)) "$(POWER_RUN_$(mode))")
