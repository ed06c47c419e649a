# POWER RECOVERY OF THE DERIVATIVE (RELEASE 1.5)
# Release 1.5's sources are a copy of release 1.4's (the derivative's copy, which make builds
# from the locked sources) with its own patch: clock gates on the registers that hold, and
# the bench's new checks. Constraints stay the locked base constraints. It is synthesized
# and laid out from RTL in release 1.4's outline, with release 1.4's macro places and pins,
# by the same rules pointed at the copy and at a work folder of its own.
LP_DIR := derivative_8bank_lp
LP_PATCH := $(LP_DIR)/derivative_8bank_lp.patch
LP_WORK := build/8bank_lp
LP_SOURCE := $(LP_WORK)/source
LP_DESIGN := $(LP_WORK)/design.json
LP_RESULTS := $(LP_WORK)/flow/results/asap7/flow_counter/base
LP_CONFIG := signoff/flow_counter_8bank_lp.toml

include $(LP_DIR)/settings.mk

.PHONY: lp-source lp-check lp-unit lp-synth lp-place lp-equivalence lp-early lp-floorplan-check lp-macro-check \
	lp-cts lp-global-route lp-route lp-ci

# SOURCES
# The copy is made again whenever release 1.4's copy or the patch changes in content.
$(LP_WORK)/source.sha: $(DERIV_DESIGN) synth-inputs
	mkdir -p $(LP_WORK)
	{ sha256sum $(DERIV_WORK)/source.sha $(DERIV_DESIGN); sha256sum $$(find $(LP_DIR) -type f | sort); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_DESIGN): $(LP_WORK)/source.sha
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(DERIV_SOURCE)/. $(LP_SOURCE)/
	patch -p1 --no-backup-if-mismatch -s -d $(LP_SOURCE) < $(LP_PATCH)
	python3 eco/source_paths.py $(LP_SOURCE)/design.json $(LP_SOURCE) \
	  | python3 $(GRADE_DIR)/flow_paths.py $(LP_SOURCE) > $@.new
	mv $@.new $@

lp-source: $(LP_DESIGN)

LP_RTL_FILES = $(shell test -f $(LP_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')

# RULES POINTED AT RELEASE 1.5
LP_VARS = DESIGN_JSON=$(LP_DESIGN) NUM_BANKS=$(DERIV_BANKS) SYNTH_DIR=$(LP_WORK)/synth \
	SYNTH_SDC=$(LP_SOURCE)/constraints/flow.sdc SYNTH_CONSTRAINTS="$(sort $(wildcard $(LP_SOURCE)/constraints/*.sdc))" \
	FLOW_WORK=$(abspath $(LP_WORK)/flow) FLOW_NETLIST=$(LP_WORK)/synth/flow_counter.v \
	FLOW_CONSTRAINT_DIR=$(abspath $(LP_SOURCE)/constraints) FLOW_SCRIPT_DIR=$(abspath $(LP_SOURCE)/flow) \
	SIGNOFF_CONFIG=$(LP_CONFIG) EARLY_OUT=build/signoff/lp_early \
	EQ_DIR=$(LP_WORK)/eqcheck EQ_FLOW_NETLIST=$(LP_RESULTS)/3_place.v \
	FLOW_ECO_HOLD_MARGIN=$(LP_ECO_HOLD_MARGIN)
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS)

# FUNCTION OF THE COPY
# The sign-off command's design and bench checks, the reference model's tests, the unit
# benches and the release 1.3 pace bench, all on the copy.
LP_UNIT_DIR := $(LP_WORK)/unit
LP_PACE_FILES = $(addprefix $(LP_SOURCE)/rtl/,flow_counter_pkg.sv sweep_timer.sv sweeper.sv clock_gate.sv) \
	$(LP_SOURCE)/tb/models/clock_gate_log.sv $(LP_SOURCE)/tb/models/kit_cells.sv eco/tests/pace_tb.sv

lp-check: $(LP_DESIGN) lp-unit
	signoff run $(LP_CONFIG) --only design,bench --out $(LP_WORK)/signoff_function

lp-unit: $(LP_DESIGN)
	rm -rf $(LP_UNIT_DIR)
	mkdir -p $(LP_UNIT_DIR)/pace
	cd $(LP_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests
	python3 $(LP_SOURCE)/tests/unit/run_unit.py --build $(LP_UNIT_DIR) --seeds 4
	verilator --binary --timing -Wno-fatal -j 4 --top-module pace_tb -Mdir $(LP_UNIT_DIR)/pace/obj \
	  $(LP_PACE_FILES) > $(LP_UNIT_DIR)/pace/build.log 2>&1 || { tail -20 $(LP_UNIT_DIR)/pace/build.log; exit 1; }
	$(LP_UNIT_DIR)/pace/obj/Vpace_tb > $(LP_UNIT_DIR)/pace/run.log 2>&1 || { tail -20 $(LP_UNIT_DIR)/pace/run.log; exit 1; }
	grep -E '^(RESULT|FIGURE|PASS|FAIL)' $(LP_UNIT_DIR)/pace/run.log
	test "$$(grep -v '^- ' $(LP_UNIT_DIR)/pace/run.log | tail -n 1)" = "BENCH PASS"

# SYNTHESIS AND LAYOUT
lp-synth: $(LP_DESIGN)
	$(LP_MAKE) synth

lp-place: lp-synth $(MACRO_VIEW)
	$(LP_MAKE) place

lp-equivalence: lp-place
	$(LP_MAKE) equivalence

lp-early: lp-place
	$(LP_MAKE) early

# The derivative's floorplan check, and the eight macros held to release 1.4's places. Its
# floorplan fixes them, and its routed DEF keeps them there, so its floorplan serves, which
# CI can make without routing release 1.4.
LP_MACRO_REFERENCE := $(DERIV_RESULTS)/2_floorplan.def

lp-floorplan-check: lp-place lp-macro-check
	$(LP_MAKE) floorplan-check

lp-macro-check: lp-place derivative-place
	python3 scripts/macro_places.py --reference $(LP_MACRO_REFERENCE) --layout $(LP_RESULTS)/2_floorplan.def \
	  --macro fakeregfile_128x64 --count 8

lp-cts: lp-place
	$(LP_MAKE) cts

lp-global-route: lp-place
	$(LP_MAKE) global-route

lp-route: lp-place
	$(LP_MAKE) route

lp-ci: lp-check lp-place lp-equivalence lp-early lp-floorplan-check

# The macro check, seen to fail: bank 1's macro moved by one site (0.054 um) in a copy of
# the floorplan.
LP_MACRO_SELFTEST := $(LP_WORK)/macro_selftest

.PHONY: lp-macro-check-selftest
lp-macro-check-selftest: lp-place derivative-place
	mkdir -p $(LP_MACRO_SELFTEST)
	awk '/^ *- g_bank\\\[1\\\]\.u_bank\.u_ram\.u_macro fakeregfile_128x64 / { $$8 = $$8 + 54; moved++ } { print } \
	  END { exit moved != 1 }' $(LP_RESULTS)/2_floorplan.def > $(LP_MACRO_SELFTEST)/moved.def
	! python3 scripts/macro_places.py --reference $(LP_MACRO_REFERENCE) --layout $(LP_MACRO_SELFTEST)/moved.def \
	  --macro fakeregfile_128x64 --count 8 > $(LP_MACRO_SELFTEST)/check.txt
	grep -q 'macro places: FAIL, 1 differences' $(LP_MACRO_SELFTEST)/check.txt
	echo "macro check seen to fail on bank 1's macro moved by one site"

# OWN CHECKS ON RELEASE 1.5'S LAYOUT
# The project's checks, pointed at release 1.5's layout and sources at the base clocks, as
# for release 1.4. A check of the layout runs in a make pointed at release 1.5, which brings
# the layout up to date first.
LP_CHECKS_DIR := $(LP_WORK)/checks
LP_SOURCES = $(LP_RTL_FILES) $(LP_SOURCE)/tb/models/fakeregfile_128x64.sv $(LP_SOURCE)/tb/models/clock_gate_log.sv \
	$(LP_SOURCE)/tb/models/kit_cells.sv
LP_SWITCHOVER_RECORD := runs/derivative_8bank_lp_switchover_record.txt

.PHONY: lp-checks lp-clock-check lp-slvt-share lp-switchover-layout lp-four-state lp-scan-shift lp-power \
	lp-timeout-drain lp-drain-figures lp-ir-sources lp-spares

lp-clock-check: $(LP_DESIGN)
	$(LP_MAKE) clock-check

lp-slvt-share: $(LP_DESIGN)
	$(LP_MAKE) slvt-share

lp-switchover-layout: $(LP_DESIGN)
	$(LP_MAKE) switchover-layout CHECKS_DIR=$(LP_CHECKS_DIR) CHECKS_SOURCES="$(LP_SOURCES)" \
	  CHECKS_MODEL_DIR=$(LP_SOURCE)/model LAYOUT_SWITCH_PACKAGE=$(LP_SOURCE)/rtl/flow_counter_pkg.sv

lp-four-state: $(LP_DESIGN)
	$(MAKE) --no-print-directory four-state CHECKS_DIR=$(LP_CHECKS_DIR) FOUR_STATE_SOURCES="$(LP_SOURCES)" \
	  FOUR_STATE_BENCH=$(LP_SOURCE)/tests/system/four_state_tb.sv

lp-scan-shift: $(LP_DESIGN)
	$(LP_MAKE) scan-shift CHECKS_DIR=$(LP_CHECKS_DIR)

# Power in the three modes, as for release 1.4, with release 1.5's bench and its models' logs.
LP_MODELS = $(LP_SOURCE)/tb/models/clock_gate_log.sv $(LP_SOURCE)/tb/models/fakeregfile_128x64.sv
lp-power: $(LP_DESIGN)
	$(LP_MAKE) power-modes POWER_DIR=$(LP_WORK)/power POWER_RECORD_NAME=flow_counter_8bank_lp \
	  POWER_SDC_DIR=$(LP_SOURCE)/constraints POWER_MACRO_MODEL="$(LP_MODELS)" \
	  POWER_FILES_workload="$(LP_SOURCE)/rtl/flow_counter_pkg.sv $(LP_SOURCE)/tb/flow_counter_tb.sv scripts/power_workload_dump.sv"

# Drains, longest passes and the queue's peak, by release 1.4's rules on release 1.5's copy.
LP_DERIV_CHECK_VARS = DERIV_SOURCE=$(LP_SOURCE) DERIV_DRAIN_DIR=$(LP_WORK)/timeout_drain \
	DERIV_FIGURES_DIR=$(LP_WORK)/drain_figures

lp-timeout-drain: $(LP_DESIGN)
	$(MAKE) --no-print-directory derivative-timeout-drain $(LP_DERIV_CHECK_VARS)

lp-drain-figures: $(LP_DESIGN)
	$(MAKE) --no-print-directory derivative-drain-figures $(LP_DERIV_CHECK_VARS)

# The feed points of the sign-off configuration, printed again from the routed DEF, must
# equal the committed list.
LP_SOURCES_TOML := signoff/flow_counter_8bank_lp_sources.toml

lp-ir-sources: $(LP_DESIGN)
	$(LP_MAKE) route
	mkdir -p $(LP_WORK)
	python3 scripts/ir_sources.py $(LP_RESULTS)/6_final.def --height 130.14 > $(LP_WORK)/ir_sources.txt
	grep -v '^#' $(LP_SOURCES_TOML) | diff - $(LP_WORK)/ir_sources.txt
	echo "ir sources: $$(grep -c '"M7"' $(LP_WORK)/ir_sources.txt) feed points equal $(LP_SOURCES_TOML)"

# The spare cells of the routed layout, all unused.
lp-spares: $(LP_DESIGN)
	$(LP_MAKE) route
	python3 scripts/spare_use.py --spares $(LP_RESULTS)/spare_cells.txt --def $(LP_RESULTS)/6_final.def --expect-used 0

# Every check runs whatever the others gave, and the target fails if any failed.
lp-checks:
	status=0; \
	$(MAKE) --no-print-directory lp-clock-check || status=1; \
	$(MAKE) --no-print-directory lp-slvt-share || status=1; \
	$(MAKE) --no-print-directory -k lp-gate-groups lp-gate-places lp-lockstep lp-switchover-layout lp-four-state lp-scan-shift \
	  lp-power lp-timeout-drain lp-drain-figures lp-floorplan-check lp-ir-sources lp-spares || status=1; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 1.5
LP_VIEWS_DIR := $(LP_WORK)/views
LP_VIEWS_COMMITTED := views/release_1_5

.PHONY: lp-views lp-picture
lp-views: lp-route
	$(MAKE) --no-print-directory views VIEWS_DIR=$(LP_VIEWS_DIR) VIEWS_RESULTS=$(LP_RESULTS) \
	  VIEWS_COMMITTED=$(LP_VIEWS_COMMITTED) VIEWS_CONSTRAINT_DIR=$(LP_SOURCE)/constraints \
	  VIEWS_SWITCHOVER_RECORD=$(LP_SWITCHOVER_RECORD) VIEWS_NOTCH_PROBE="104.000 129.000 105.000 130.000"

# LAYOUT PICTURE
# The routed layout of release 1.5, with the clock gates highlighted.
LP_PICTURE ?= runs/derivative_8bank_lp_routed.png

lp-picture: lp-route
	grep -E -o '^ *- [^ ]*u_(read|data|write|state|history|front|check|decide|config)_gate\.u_icg ' $(LP_RESULTS)/6_final.def | awk '{ print $$2 }' \
	  > $(LP_WORK)/clock_gates.names
	test -s $(LP_WORK)/clock_gates.names
	PICTURE_DEF=$(LP_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(LP_PICTURE)) PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen PICTURE_MARK=$(LP_WORK)/clock_gates.names \
	  timeout 600 openroad -gui -no_init $(FLOW_PROJECT)/scripts/layout_picture.tcl > $(LP_WORK)/picture.log 2>&1 \
	  || { tail -5 $(LP_WORK)/picture.log; exit 1; }
	convert $(LP_PICTURE) -resize 480x -colors 64 -strip PNG8:$(LP_PICTURE)
	test -s $(LP_PICTURE)

# GATING PLAN
# The release's 65 gates in the synthesized netlist with the registers that each clocks.
LP_GATES := u_(read|data|write|state|history|front|check|decide|config)_gate
LP_GATE_COUNT := 65

.PHONY: lp-gate-groups lp-gate-places
lp-gate-groups: lp-synth
	python3 scripts/gate_groups.py $(LP_WORK)/synth/flow_counter.v --gates '$(LP_GATES)' --expect-gates $(LP_GATE_COUNT)

# Each gate of the routed layout stands by the registers that it clocks, through the tree
# buffers after it. The placed layout, before the tree builder moved the gates, must fail.
LP_GATE_DISTANCE_UM := 10

lp-gate-places: $(LP_DESIGN)
	$(LP_MAKE) route
	python3 scripts/gate_places.py $(LP_RESULTS)/6_final.def --gates '$(LP_GATES)\.u_icg' \
	  --expect-gates $(LP_GATE_COUNT) --max-distance $(LP_GATE_DISTANCE_UM) > $(LP_WORK)/gate_places.txt \
	  || { tail -5 $(LP_WORK)/gate_places.txt; exit 1; }
	tail -n 1 $(LP_WORK)/gate_places.txt
	! python3 scripts/gate_places.py $(LP_RESULTS)/3_place.def --gates '$(LP_GATES)\.u_icg' \
	  --expect-gates $(LP_GATE_COUNT) --max-distance $(LP_GATE_DISTANCE_UM) > $(LP_WORK)/gate_places_placed.txt
	echo "gate places: seen to fail on the placed layout, $$(grep -c '^FAIL' $(LP_WORK)/gate_places_placed.txt) gates too far"
