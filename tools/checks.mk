CHECKS_DIR ?= build/checks
CHECKS_SEEDS ?= 1 2 3
CHECKS_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tb/models/fakeregfile_128x64.sv tb/models/kit_cells.sv
POPPY_OPTIONS := --timescale 1ns/1ps --threads 4
VERILATOR_OPTIONS := --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: switchover four-state scan-shift

# SWITCHOVER
SWITCHOVER_DIR = $(CHECKS_DIR)/switchover
SWITCHOVER_ARGS ?=

switchover:
	rm -rf $(SWITCHOVER_DIR)/runs
	mkdir -p $(SWITCHOVER_DIR)/runs
	printf '%s\n' $(CHECKS_SOURCES) tests/system/switchover_tb.sv > $(SWITCHOVER_DIR)/files.f

	for seed in $(CHECKS_SEEDS); do \
	  status=0; \
	  poppy sim -f $(SWITCHOVER_DIR)/files.f --top switchover_tb --seed $$seed $(POPPY_OPTIONS) \
	    +seed=$$seed $(SWITCHOVER_ARGS) > $(SWITCHOVER_DIR)/runs/simulator_$$seed.log 2>&1 || status=$$?; \
	  echo $$status > $(SWITCHOVER_DIR)/runs/simulator_$$seed.status; \
	done

	build=0; \
	verilator $(VERILATOR_OPTIONS) --top-module switchover_tb -Mdir $(SWITCHOVER_DIR)/verilator \
	  -f $(SWITCHOVER_DIR)/files.f > $(SWITCHOVER_DIR)/verilator_build.log 2>&1 || build=$$?; \
	for seed in $(CHECKS_SEEDS); do \
	  status=$$build; \
	  [ $$status -ne 0 ] || $(SWITCHOVER_DIR)/verilator/Vswitchover_tb +seed=$$seed +verilator+rand+reset+2 \
	    +verilator+seed+$$seed $(SWITCHOVER_ARGS) > $(SWITCHOVER_DIR)/runs/verilator_$$seed.log 2>&1 || status=$$?; \
	  echo $$status > $(SWITCHOVER_DIR)/runs/verilator_$$seed.status; \
	done

	python3 scripts/simulation_checks.py --title "Switchover record" --trace \
	  --record $(SWITCHOVER_DIR)/switchover.txt --expect phases --expect sources --expect bench --expect resets \
	  $(foreach seed,$(CHECKS_SEEDS),--run "Simulator, four-state, seed $(seed)" \
	    $(SWITCHOVER_DIR)/runs/simulator_$(seed).log $(SWITCHOVER_DIR)/runs/simulator_$(seed).status) \
	  $(foreach seed,$(CHECKS_SEEDS),--run "Verilator, two-state from a random start, seed $(seed)" \
	    $(SWITCHOVER_DIR)/runs/verilator_$(seed).log $(SWITCHOVER_DIR)/runs/verilator_$(seed).status)

# FOUR-STATE RUN
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_SOURCES ?= $(CHECKS_SOURCES)

four-state:
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_SOURCES) tests/system/four_state_tb.sv > $(FOUR_STATE_DIR)/files.f

	status=0; \
	poppy sim -f $(FOUR_STATE_DIR)/files.f --top four_state_tb --seed 1 $(POPPY_OPTIONS) +seed=1 \
	  > $(FOUR_STATE_DIR)/simulator.log 2>&1 || status=$$?; \
	echo $$status > $(FOUR_STATE_DIR)/simulator.status

	python3 scripts/simulation_checks.py --title "Four-state run" --expect record_tvalid --expect scan_out --expect activity \
	  --run "Simulator, four-state from unknown" $(FOUR_STATE_DIR)/simulator.log $(FOUR_STATE_DIR)/simulator.status

# SCAN SHIFT
SCAN_RESULTS ?= $(FLOW_RESULTS)
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAIN_FILE ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*))) \
  $(SCAN_LIB_DIR)/fakeregfile_128x64.lib

# The final netlist is written with the routed DEF, and carries the hold buffers on the chains.
$(SCAN_RESULTS)/6_final.v: $(SCAN_RESULTS)/6_final.def

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chain-file $(SCAN_CHAIN_FILE) \
	  $(addprefix --lib ,$(SCAN_LIBS)) --work $(CHECKS_DIR)/scan_shift --threads 4
