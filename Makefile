SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

NUM_BANKS ?= 10
SIGNOFF_CONFIG ?= signoff/flow_counter.toml
EARLY_OUT ?= build/signoff/early

include tools/synth.mk
include tools/equivalence.mk
include tools/flow.mk
include model/murphi/model.mk
include tools/checks.mk
include tools/power.mk
include tools/views.mk
include tools/risks.mk
include tools/eco_release.mk
include tools/eco_drain.mk
include tools/grade.mk
include tools/grade_checks.mk
include tools/grade_eco.mk
include tools/derivative.mk
include tools/derivative_checks.mk
include tools/lp.mk
include tools/lockstep.mk
include tools/power_breakdown.mk
include tools/drain_clocks.mk

# VIEWS
MACRO_VIEW := build/views/fakeregfile_128x64.lib

$(MACRO_VIEW): scripts/zero_macro_power.py
	mkdir -p $(dir $@)
	python3 scripts/zero_macro_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

# FUNCTION
.PHONY: check-function unit model-test
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

unit:
	python3 tests/unit/run_unit.py --build build/unit --seeds 4

model-test:
	python3 -m pytest -q tests

# LAYOUT THROUGH PLACEMENT
.PHONY: early
early: place $(MACRO_VIEW)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(EARLY_OUT)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: check-function unit model-test eco-check synth place equivalence early floorplan-check grade-check grade-eco-check \
  derivative-check lp-ci

# CLOCK SWITCH DUTY CYCLE
# Times the path from the clk_hi pin to the merge output of the final netlist with its
# parasitics at SS and FF, and the candidate port buffer, gate, merge and root driver cells
# in place. Each corner takes the delays that its switchover runs take from the SDF. The
# switchover runs judge the phases; this tells where a distortion comes from.
DUTY_DIR = $(CHECKS_DIR)/switch_duty
DUTY_BUFFERS ?= $(foreach vt,L R SL,BUFx2_ASAP7_75t_$(vt) BUFx3_ASAP7_75t_$(vt) BUFx4f_ASAP7_75t_$(vt))
DUTY_GATES ?= $(foreach vt,L R SL,NAND3x1_ASAP7_75t_$(vt))
DUTY_MERGES ?= $(DUTY_GATES)
DUTY_ROOTS ?= $(foreach size,4f 6f 10 12f 16f,BUFx$(size)_ASAP7_75t_SL)

.PHONY: switch-duty
switch-duty: $(LAYOUT_SWITCH_NETLIST) $(LAYOUT_SWITCH_SPEF_SS) $(LAYOUT_SWITCH_SPEF_FF) $(FLOW_MACRO_LIB)
	rm -rf $(DUTY_DIR)
	mkdir -p $(DUTY_DIR)
	$(foreach corner,SS FF, \
	  DUTY_NETLIST=$(LAYOUT_SWITCH_NETLIST) DUTY_SPEF=$(LAYOUT_SWITCH_SPEF_$(corner)) DUTY_CORNER=$(corner) \
	  DUTY_DELAYS=$(LAYOUT_SWITCH_DELAYS_$(corner)) \
	  DUTY_LIBS="$(call layout_switch_libs,$(corner))" DUTY_BUFFERS="$(DUTY_BUFFERS)" DUTY_GATES="$(DUTY_GATES)" \
	  DUTY_MERGES="$(DUTY_MERGES)" DUTY_ROOTS="$(DUTY_ROOTS)" \
	  DUTY_OUT=$(DUTY_DIR)/$(corner).txt sta -no_init -no_splash -exit scripts/switch_duty.tcl \
	  > $(DUTY_DIR)/$(corner).log 2>&1 || { tail -5 $(DUTY_DIR)/$(corner).log; exit 1; };)
	grep -h '^DISTORTION' $(DUTY_DIR)/SS.txt $(DUTY_DIR)/FF.txt

# SIGN-OFF
# The views are built first, since the sign-off command holds the committed ones equal to
# them. Release 1.0.1 is rebuilt and signed off, then the release 1.1 ECO on its database,
# the 1.25 GHz grade from its own synthesis, the grade's release 1.3 metal-only ECO on
# the grade's database, the eight-bank derivative and release 1.5, each from its own
# synthesis. The sign-off
# command and the project's own checks all run, each whatever the others gave, and the
# target fails if any failed.
.PHONY: slvt-share signoff
slvt-share: $(FLOW_RESULTS)/6_final.def
	python3 scripts/slvt_share.py $<

signoff: synth route views $(MACRO_VIEW) eco-layout eco-views grade-route grade-views grade-eco-synth grade-eco-layout \
  grade-eco-views derivative-route derivative-views lp-route lp-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/flow_counter -j 8 || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory slvt-share || status=1; \
	$(MAKE) --no-print-directory -k switchover-layout four-state scan-shift || status=1; \
	signoff run $(ECO_CONFIG) --out build/signoff/flow_counter_eco -j 8 || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run $(GRADE_CONFIG) --out build/signoff/flow_counter_1250 -j 8 || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory grade-floorplan-check || status=1; \
	signoff run $(GRADE_ECO_CONFIG) --out build/signoff/flow_counter_1250_eco -j 8 || status=1; \
	$(MAKE) --no-print-directory grade-eco-checks || status=1; \
	signoff run $(DERIV_CONFIG) --out build/signoff/flow_counter_8bank -j 8 || status=1; \
	$(MAKE) --no-print-directory derivative-checks || status=1; \
	signoff run $(LP_CONFIG) --out build/signoff/flow_counter_8bank_lp -j 8 || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	exit $$status
