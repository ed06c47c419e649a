# POWER BY UNIT AND BY CLASS
# One mode's activity from the power-modes run in POWER_DIR, read again on that run's copy
# of the netlist and parasitics with each instance's power kept. The run is made again when
# it is missing, failed, or belongs to another layout. The logic's total is held against
# the sign-off's own power check, whose report must be there already.
BREAKDOWN_MODE ?= func_high
BREAKDOWN_DIR ?= $(POWER_DIR)/breakdown
BREAKDOWN_SIGNOFF ?= build/signoff/flow_counter/report.json
BREAKDOWN_SIGNOFF_INSTANCES ?= $(dir $(BREAKDOWN_SIGNOFF))power/instances.tsv

.PHONY: power-breakdown
power-breakdown: $(POWER_NETLIST) $(POWER_SPEF) $(POWER_CHAIN_FILE) $(POWER_MACRO_LIB)
	sha256sum --check --status $(POWER_DIR)/layout.sha 2>/dev/null \
	  && [ "$$(cat $(POWER_DIR)/$(BREAKDOWN_MODE)/simulation.status 2>/dev/null)" = 0 ] \
	  && [ -s $(POWER_DIR)/$(BREAKDOWN_MODE)/activity.vcd ] \
	  || $(MAKE) --no-print-directory power-modes
	rm -rf $(BREAKDOWN_DIR)
	mkdir -p $(BREAKDOWN_DIR)
	POWER_LIBERTY="$(POWER_LIBS)" POWER_NETLIST=$(POWER_DIR)/netlist.v POWER_SPEF=$(POWER_DIR)/netlist.spef \
	  POWER_SDC=$(POWER_SDC_DIR)/$(BREAKDOWN_MODE).sdc POWER_VCD=$(POWER_DIR)/$(BREAKDOWN_MODE)/activity.vcd \
	  POWER_SCOPE=power_$(POWER_BENCH_$(BREAKDOWN_MODE))_dump/bench/dut POWER_BREAKDOWN_DIR=$(BREAKDOWN_DIR) \
	  sta -no_init -no_splash -exit scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/power.log 2>&1 || true
	python3 scripts/power_breakdown.py --work $(BREAKDOWN_DIR) --layout $(POWER_DIR)/layout.sha \
	  --signoff $(BREAKDOWN_SIGNOFF) --signoff-instances $(BREAKDOWN_SIGNOFF_INSTANCES) \
	  --period-ns $(POWER_PERIOD_$(BREAKDOWN_MODE)) --run "$(BREAKDOWN_MODE), $(POWER_RUN_$(BREAKDOWN_MODE))" \
	  --report $(BREAKDOWN_DIR)/power_breakdown.txt

# Release 1.4, on the activity of derivative-power, against the sign-off's power check of
# the same layout. The variables are those of derivative-power, so that a run made here is
# that run.
DERIV_BREAKDOWN_SIGNOFF ?= build/signoff/p14_power/report.json

.PHONY: derivative-power-breakdown
derivative-power-breakdown: $(DERIV_DESIGN)
	$(DERIV_MAKE) power-breakdown POWER_DIR=$(DERIV_WORK)/power POWER_RECORD_NAME=flow_counter_8bank \
	  POWER_SDC_DIR=$(DERIV_SOURCE)/constraints \
	  POWER_FILES_workload="$(DERIV_SOURCE)/rtl/flow_counter_pkg.sv $(DERIV_SOURCE)/tb/flow_counter_tb.sv scripts/power_workload_dump.sv" \
	  BREAKDOWN_SIGNOFF=$(DERIV_BREAKDOWN_SIGNOFF)

# Release 1.5, on the activity of lp-power, against its record run.
LP_BREAKDOWN_SIGNOFF ?= build/signoff/flow_counter_8bank_lp/report.json

.PHONY: lp-power-breakdown
lp-power-breakdown: $(LP_DESIGN)
	$(LP_MAKE) power-breakdown POWER_DIR=$(LP_WORK)/power POWER_RECORD_NAME=flow_counter_8bank_lp \
	  POWER_SDC_DIR=$(LP_SOURCE)/constraints POWER_MACRO_MODEL="$(LP_MODELS)" \
	  POWER_FILES_workload="$(LP_SOURCE)/rtl/flow_counter_pkg.sv $(LP_SOURCE)/tb/flow_counter_tb.sv scripts/power_workload_dump.sv" \
	  BREAKDOWN_SIGNOFF=$(LP_BREAKDOWN_SIGNOFF)
