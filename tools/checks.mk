CHECKS_DIR ?= build/checks
CHECKS_SEEDS ?= 1 2 3
CHECKS_MODEL_DIR ?= model
CHECKS_HI_PERIOD_NS ?= 0.8889
CHECKS_MIN_PHASE_PS ?= 444.0
CHECKS_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tb/models/fakeregfile_128x64.sv tb/models/kit_cells.sv
POPPY_OPTIONS := --timescale 1ns/1ps --threads 4
VERILATOR_OPTIONS := --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: switchover four-state scan-shift

# SWITCHOVER
SWITCHOVER_DIR = $(CHECKS_DIR)/switchover
SWITCHOVER_ARGS ?=

# The bench runs clk_hi at 1/1.125 ns to the last digit by default, and 0.8889 ns would
# drift 11 fs a cycle against clk_lo, so that period is handed on in full.
SWITCHOVER_HI_PERIOD_NS ?= $(if $(filter 0.8889,$(CHECKS_HI_PERIOD_NS)),0.88888888888888884,$(CHECKS_HI_PERIOD_NS))
SWITCHOVER_GRADE_ARGS = +hi_period_ns=$(SWITCHOVER_HI_PERIOD_NS) +min_phase_ps=$(CHECKS_MIN_PHASE_PS)
SWITCHOVER_RECORD_ARGS = --trace --model-dir $(CHECKS_MODEL_DIR) --error-breakdown --precision-limit-fs 10 \
  --min-phase-ps $(CHECKS_MIN_PHASE_PS)

switchover:
	rm -rf $(SWITCHOVER_DIR)/runs
	mkdir -p $(SWITCHOVER_DIR)/runs
	printf '%s\n' $(CHECKS_SOURCES) tests/system/switchover_tb.sv > $(SWITCHOVER_DIR)/files.f

	for seed in $(CHECKS_SEEDS); do \
	  status=0; \
	  poppy sim -f $(SWITCHOVER_DIR)/files.f --top switchover_tb --seed $$seed $(POPPY_OPTIONS) \
	    +seed=$$seed $(SWITCHOVER_GRADE_ARGS) $(SWITCHOVER_ARGS) > $(SWITCHOVER_DIR)/runs/simulator_$$seed.log 2>&1 || status=$$?; \
	  echo $$status > $(SWITCHOVER_DIR)/runs/simulator_$$seed.status; \
	done

	build=0; \
	verilator $(VERILATOR_OPTIONS) --top-module switchover_tb -Mdir $(SWITCHOVER_DIR)/verilator \
	  -f $(SWITCHOVER_DIR)/files.f > $(SWITCHOVER_DIR)/verilator_build.log 2>&1 || build=$$?; \
	for seed in $(CHECKS_SEEDS); do \
	  status=$$build; \
	  [ $$status -ne 0 ] || $(SWITCHOVER_DIR)/verilator/Vswitchover_tb +seed=$$seed +verilator+rand+reset+2 \
	    +verilator+seed+$$seed $(SWITCHOVER_GRADE_ARGS) $(SWITCHOVER_ARGS) > $(SWITCHOVER_DIR)/runs/verilator_$$seed.log 2>&1 || status=$$?; \
	  echo $$status > $(SWITCHOVER_DIR)/runs/verilator_$$seed.status; \
	done

	python3 scripts/simulation_checks.py --title "Switchover record" $(SWITCHOVER_RECORD_ARGS) \
	  --record $(SWITCHOVER_DIR)/switchover.txt --expect phases --expect sources --expect bench --expect resets \
	  $(foreach seed,$(CHECKS_SEEDS),--run "Simulator, four-state, seed $(seed)" \
	    $(SWITCHOVER_DIR)/runs/simulator_$(seed).log $(SWITCHOVER_DIR)/runs/simulator_$(seed).status) \
	  $(foreach seed,$(CHECKS_SEEDS),--run "Verilator, two-state from a random start, seed $(seed)" \
	    $(SWITCHOVER_DIR)/runs/verilator_$(seed).log $(SWITCHOVER_DIR)/runs/verilator_$(seed).status)

# FOUR-STATE RUN
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_SOURCES ?= $(CHECKS_SOURCES)
FOUR_STATE_BENCH ?= tests/system/four_state_tb.sv

four-state:
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_SOURCES) $(FOUR_STATE_BENCH) > $(FOUR_STATE_DIR)/files.f

	status=0; \
	poppy sim -f $(FOUR_STATE_DIR)/files.f --top four_state_tb --seed 1 $(POPPY_OPTIONS) +seed=1 \
	  +hi_period_ns=$(CHECKS_HI_PERIOD_NS) \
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

# SWITCHOVER ON THE FINAL NETLIST
# The final netlist runs with the layout's delays at the slow and fast corners, and the
# record holds these runs beside the RTL runs of the switchover target.
LAYOUT_SWITCH_DIR = $(CHECKS_DIR)/switchover_layout
LAYOUT_SWITCH_CORNERS ?= SS FF
LAYOUT_SWITCH_NETLIST ?= $(FLOW_RESULTS)/6_final.v
LAYOUT_SWITCH_PACKAGE ?= rtl/flow_counter_pkg.sv
LAYOUT_SWITCH_SPEF_SS ?= $(FLOW_RESULTS)/6_final.spef
LAYOUT_SWITCH_SPEF_FF ?= $(FLOW_RESULTS)/6_final.spef
LAYOUT_SWITCH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LAYOUT_SWITCH_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
LAYOUT_SWITCH_DELAYS_SS := max
LAYOUT_SWITCH_DELAYS_FF := min
LAYOUT_SWITCH_OPTIONS := --timescale-override 1ns/1fs --threads 4 +define+NETLIST \
  -sdf_macro fakeregfile_128x64 -sdf_port_wires

layout_switch_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(LAYOUT_SWITCH_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(abspath $(FLOW_MACRO_LIB))
layout_switch_label = Final netlist, $(1) delays, simulator four-state, seed $(2)

$(FLOW_RESULTS)/6_final.spef: $(FLOW_RESULTS)/6_final.def

.PHONY: switchover-layout
switchover-layout: $(LAYOUT_SWITCH_NETLIST) $(sort $(foreach corner,$(LAYOUT_SWITCH_CORNERS),$(LAYOUT_SWITCH_SPEF_$(corner)))) \
  $(FLOW_MACRO_LIB)
	-$(MAKE) --no-print-directory switchover
	rm -rf $(LAYOUT_SWITCH_DIR)
	mkdir -p $(LAYOUT_SWITCH_DIR)/runs $(LAYOUT_SWITCH_DIR)/models

# The platform's cell models come for one threshold voltage only, and the other two differ
# from it in name alone.
	for vt in R L SL; do \
	  cat $(LAYOUT_SWITCH_CELLS) | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(LAYOUT_SWITCH_DIR)/models/cells_$$vt.v; \
	done
	printf '%s\n' $(LAYOUT_SWITCH_PACKAGE) $(foreach vt,R L SL,$(LAYOUT_SWITCH_DIR)/models/cells_$(vt).v) \
	  tb/models/fakeregfile_128x64.sv \
	  $(LAYOUT_SWITCH_NETLIST) tests/system/switchover_tb.sv > $(LAYOUT_SWITCH_DIR)/files.f

	$(foreach corner,$(LAYOUT_SWITCH_CORNERS), \
	  SDF_LIBERTY="$(call layout_switch_libs,$(corner))" SDF_NETLIST=$(LAYOUT_SWITCH_NETLIST) \
	  SDF_SPEF=$(LAYOUT_SWITCH_SPEF_$(corner)) SDF_FILE=$(LAYOUT_SWITCH_DIR)/$(corner).sdf \
	  sta -no_init -no_splash -exit scripts/sdf_corner.tcl > $(LAYOUT_SWITCH_DIR)/sdf_$(corner).log 2>&1 || true;)

# Runs without delays tell the netlist's function from its timing.
	for seed in $(CHECKS_SEEDS); do \
	  run=$(LAYOUT_SWITCH_DIR)/runs/zero_$$seed; \
	  status=0; \
	  start=$$(date +%s); \
	  poppy sim -f $(LAYOUT_SWITCH_DIR)/files.f --top switchover_tb --seed $$seed $(LAYOUT_SWITCH_OPTIONS) -nospecify \
	    +seed=$$seed $(SWITCHOVER_GRADE_ARGS) > $$run.log 2>&1 || status=$$?; \
	  echo "FIGURE wall_s $$(( $$(date +%s) - start ))" >> $$run.log; \
	  echo $$status > $$run.status; \
	done

# Every cell, path delay, wire and timing check of the SDF must be annotated, and the
# register files are timed at their pins.
	$(foreach corner,$(LAYOUT_SWITCH_CORNERS), \
	  for seed in $(CHECKS_SEEDS); do \
	    run=$(LAYOUT_SWITCH_DIR)/runs/$(corner)_$$seed; \
	    status=0; \
	    if [ -s $(LAYOUT_SWITCH_DIR)/$(corner).sdf ]; then \
	      start=$$(date +%s); \
	      poppy sim -f $(LAYOUT_SWITCH_DIR)/files.f --top switchover_tb --seed $$seed $(LAYOUT_SWITCH_OPTIONS) \
	        -sdf $(LAYOUT_SWITCH_DELAYS_$(corner)):switchover_tb.dut=$(LAYOUT_SWITCH_DIR)/$(corner).sdf \
	        -tchk_report $$run.timing +seed=$$seed $(SWITCHOVER_GRADE_ARGS) > $$run.log 2>&1 || status=$$?; \
	      echo "FIGURE wall_s $$(( $$(date +%s) - start ))" >> $$run.log; \
	    else \
	      echo "no SDF for $(corner), see $(LAYOUT_SWITCH_DIR)/sdf_$(corner).log" > $$run.log; \
	      status=1; \
	    fi; \
	    if grep -Eq '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* skipped constructs 0; parse errors 0;.* macro shells: ([0-9]+)/\5 matched' $$run.log; then \
	      echo "CHECK annotation PASS every cell, path, wire and timing check of the $(corner) SDF applied" >> $$run.log; \
	    else \
	      echo "CHECK annotation FAIL the $(corner) SDF is not applied whole" >> $$run.log; \
	    fi; \
	    echo $$status > $$run.status; \
	  done;)

	python3 scripts/simulation_checks.py --title "Switchover record" $(SWITCHOVER_RECORD_ARGS) \
	  --record $(LAYOUT_SWITCH_DIR)/switchover.txt --expect phases --expect sources --expect bench --expect resets \
	  --note "The final netlist runs simulate the routed netlist with the platform's cell models, their path delays and timing checks annotated with SDF that OpenSTA writes from the netlist, its extracted parasitics and the Liberty of the named corner. The clock ports take the slews of the constraints' driving cell without its delay, so that each clock edge stands at its pin. The register file has a typical view only, so it keeps its typical delays at both corners. clk_core is taken at the output pin of the cell that merges the two gated clocks, and each of its rising edges is matched to the switch gate that rose at most 150 ps before it. Timing violations are reported and leave the flops as they are. The runs without delays leave out the path delays and timing checks." \
	  $(foreach seed,$(CHECKS_SEEDS),--run "Simulator, four-state, seed $(seed)" \
	    $(SWITCHOVER_DIR)/runs/simulator_$(seed).log $(SWITCHOVER_DIR)/runs/simulator_$(seed).status) \
	  $(foreach seed,$(CHECKS_SEEDS),--run "Verilator, two-state from a random start, seed $(seed)" \
	    $(SWITCHOVER_DIR)/runs/verilator_$(seed).log $(SWITCHOVER_DIR)/runs/verilator_$(seed).status) \
	  $(foreach seed,$(CHECKS_SEEDS),--run "Final netlist, no delays, simulator four-state, seed $(seed)" \
	    $(LAYOUT_SWITCH_DIR)/runs/zero_$(seed).log $(LAYOUT_SWITCH_DIR)/runs/zero_$(seed).status) \
	  $(foreach corner,$(LAYOUT_SWITCH_CORNERS),$(foreach seed,$(CHECKS_SEEDS), \
	    --run "$(call layout_switch_label,$(corner),$(seed))" \
	      $(LAYOUT_SWITCH_DIR)/runs/$(corner)_$(seed).log $(LAYOUT_SWITCH_DIR)/runs/$(corner)_$(seed).status \
	    --timing "$(call layout_switch_label,$(corner),$(seed))" $(LAYOUT_SWITCH_DIR)/runs/$(corner)_$(seed).timing \
	    --expect-for "$(call layout_switch_label,$(corner),$(seed))" annotation))
