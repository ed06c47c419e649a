# EIGHT-BANK DERIVATIVE (RELEASE 1.4)
# The derivative's sources are a copy of release 1.1's (the frozen sources with the release
# 1.1 patch) with the frozen constraints and flow scripts, the grade's RTL changes and flow
# hooks (the RTL part of the grade's patch, its spare-cell scripts), the release 1.3 patch,
# and then the derivative's own patch (eight banks and what follows from it: the outline, the
# bench's bank count, the spare clusters). Constraints stay those of release 1.0.1. It is
# synthesized and laid out from RTL by the project's rules, pointed at the copy and at a work
# folder of its own by a recursive make.
DERIV_DIR := derivative_8bank
DERIV_PATCH := $(DERIV_DIR)/derivative_8bank.patch
DERIV_WORK := build/8bank
DERIV_SOURCE := $(DERIV_WORK)/source
DERIV_DESIGN := $(DERIV_WORK)/design.json
DERIV_RESULTS := $(DERIV_WORK)/flow/results/asap7/flow_counter/base
DERIV_CONFIG := signoff/flow_counter_8bank.toml
DERIV_BANKS := 8
DERIV_COPIED := constraints flow

include $(DERIV_DIR)/settings.mk

.PHONY: derivative-source derivative-check derivative-unit derivative-synth derivative-place derivative-equivalence \
	derivative-early derivative-floorplan-check derivative-cts derivative-global-route derivative-route derivative-ci

# SOURCES
# The copy is made again whenever a patch or a copied file changes in content.
$(DERIV_WORK)/source.sha: $(ECO_DESIGN) synth-inputs
	mkdir -p $(DERIV_WORK)
	sha256sum $(ECO_WORK)/source.sha $(GRADE_PATCH) $(GRADE_ECO_PATCH) scripts/patch_part.py eco/source_paths.py \
	  $(GRADE_DIR)/flow_paths.py $$(find $(DERIV_COPIED) $(GRADE_DIR)/flow $(DERIV_DIR) -type f | sort) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DERIV_DESIGN): $(DERIV_WORK)/source.sha
	rm -rf $(DERIV_SOURCE)
	mkdir -p $(DERIV_SOURCE)
	cp -r $(ECO_SOURCE)/. $(DERIV_SOURCE)/
	cp -r $(DERIV_COPIED) $(DERIV_SOURCE)/
	cp -r $(GRADE_DIR)/flow/. $(DERIV_SOURCE)/flow/
	python3 scripts/patch_part.py $(GRADE_PATCH) --keep rtl/ > $(DERIV_WORK)/grade_rtl.patch
	patch -p1 --no-backup-if-mismatch -s -d $(DERIV_SOURCE) < $(DERIV_WORK)/grade_rtl.patch
	patch -p1 --no-backup-if-mismatch -s -d $(DERIV_SOURCE) < $(GRADE_ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -s -d $(DERIV_SOURCE) < $(DERIV_PATCH)
	python3 eco/source_paths.py $(DERIV_SOURCE)/design.json $(DERIV_SOURCE) \
	  | python3 $(GRADE_DIR)/flow_paths.py $(DERIV_SOURCE) > $@.new
	mv $@.new $@

derivative-source: $(DERIV_DESIGN)

DERIV_RTL_FILES = $(shell test -f $(DERIV_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(DERIV_DESIGN)"))["files"]))')

# RULES POINTED AT THE DERIVATIVE
DERIV_VARS = DESIGN_JSON=$(DERIV_DESIGN) NUM_BANKS=$(DERIV_BANKS) SYNTH_DIR=$(DERIV_WORK)/synth \
	SYNTH_SDC=$(DERIV_SOURCE)/constraints/flow.sdc SYNTH_CONSTRAINTS="$(sort $(wildcard $(DERIV_SOURCE)/constraints/*.sdc))" \
	FLOW_WORK=$(abspath $(DERIV_WORK)/flow) FLOW_NETLIST=$(DERIV_WORK)/synth/flow_counter.v \
	FLOW_CONSTRAINT_DIR=$(abspath $(DERIV_SOURCE)/constraints) FLOW_SCRIPT_DIR=$(abspath $(DERIV_SOURCE)/flow) \
	SIGNOFF_CONFIG=$(DERIV_CONFIG) EARLY_OUT=build/signoff/derivative_early \
	EQ_DIR=$(DERIV_WORK)/eqcheck EQ_FLOW_NETLIST=$(DERIV_RESULTS)/3_place.v \
	FLOW_ECO_HOLD_MARGIN=$(DERIV_ECO_HOLD_MARGIN) FLOW_ECO_PLANNED_CHANGE=$(abspath eco/dma_chain_budget.tcl)
DERIV_MAKE = $(MAKE) --no-print-directory $(DERIV_VARS)

# FUNCTION OF THE DERIVATIVE'S COPY
# The sign-off command's design and bench checks, the reference model's tests, the unit
# benches and the release 1.3 pace bench, all on the copy.
DERIV_UNIT_DIR := $(DERIV_WORK)/unit
DERIV_PACE_FILES = $(addprefix $(DERIV_SOURCE)/rtl/,flow_counter_pkg.sv sweep_timer.sv sweeper.sv) eco/tests/pace_tb.sv

derivative-check: $(DERIV_DESIGN) derivative-unit
	signoff run $(DERIV_CONFIG) --only design,bench --out $(DERIV_WORK)/signoff_function

derivative-unit: $(DERIV_DESIGN)
	rm -rf $(DERIV_UNIT_DIR)
	mkdir -p $(DERIV_UNIT_DIR)/pace
	cd $(DERIV_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests
	python3 $(DERIV_SOURCE)/tests/unit/run_unit.py --build $(DERIV_UNIT_DIR) --seeds 4
	verilator --binary --timing -Wno-fatal -j 4 --top-module pace_tb -Mdir $(DERIV_UNIT_DIR)/pace/obj \
	  $(DERIV_PACE_FILES) > $(DERIV_UNIT_DIR)/pace/build.log 2>&1 || { tail -20 $(DERIV_UNIT_DIR)/pace/build.log; exit 1; }
	$(DERIV_UNIT_DIR)/pace/obj/Vpace_tb > $(DERIV_UNIT_DIR)/pace/run.log 2>&1 || { tail -20 $(DERIV_UNIT_DIR)/pace/run.log; exit 1; }
	grep -E '^(RESULT|FIGURE|PASS|FAIL)' $(DERIV_UNIT_DIR)/pace/run.log
	test "$$(grep -v '^- ' $(DERIV_UNIT_DIR)/pace/run.log | tail -n 1)" = "BENCH PASS"

# SYNTHESIS AND LAYOUT
derivative-synth: $(DERIV_DESIGN)
	$(DERIV_MAKE) synth

derivative-place: derivative-synth $(MACRO_VIEW)
	$(DERIV_MAKE) place

derivative-equivalence: derivative-place
	$(DERIV_MAKE) equivalence

derivative-early: derivative-place
	$(DERIV_MAKE) early

derivative-floorplan-check: derivative-place
	$(DERIV_MAKE) floorplan-check

derivative-cts: derivative-place
	$(DERIV_MAKE) cts

derivative-global-route: derivative-place
	$(DERIV_MAKE) global-route

derivative-route: derivative-place
	$(DERIV_MAKE) route

derivative-ci: derivative-check derivative-place derivative-equivalence derivative-early derivative-floorplan-check

# OWN CHECKS ON THE DERIVATIVE'S LAYOUT
# The project's checks, pointed at the derivative's layout and sources at the base clocks. A
# check of the layout runs in a make pointed at the derivative, which brings the layout up
# to date first.
DERIV_CHECKS_DIR := $(DERIV_WORK)/checks
DERIV_SOURCES = $(DERIV_RTL_FILES) $(DERIV_SOURCE)/tb/models/fakeregfile_128x64.sv $(DERIV_SOURCE)/tb/models/kit_cells.sv
DERIV_SWITCHOVER_RECORD := runs/derivative_8bank_switchover_record.txt

.PHONY: derivative-checks derivative-clock-check derivative-slvt-share derivative-switchover-layout derivative-four-state \
	derivative-scan-shift derivative-power derivative-ir-sources derivative-spares

derivative-clock-check: $(DERIV_DESIGN)
	$(DERIV_MAKE) clock-check

derivative-slvt-share: $(DERIV_DESIGN)
	$(DERIV_MAKE) slvt-share

derivative-switchover-layout: $(DERIV_DESIGN)
	$(DERIV_MAKE) switchover-layout CHECKS_DIR=$(DERIV_CHECKS_DIR) CHECKS_SOURCES="$(DERIV_SOURCES)" \
	  CHECKS_MODEL_DIR=$(DERIV_SOURCE)/model LAYOUT_SWITCH_PACKAGE=$(DERIV_SOURCE)/rtl/flow_counter_pkg.sv

derivative-four-state: $(DERIV_DESIGN)
	$(MAKE) --no-print-directory four-state CHECKS_DIR=$(DERIV_CHECKS_DIR) FOUR_STATE_SOURCES="$(DERIV_SOURCES)" \
	  FOUR_STATE_BENCH=$(DERIV_SOURCE)/tests/system/four_state_tb.sv

derivative-scan-shift: $(DERIV_DESIGN)
	$(DERIV_MAKE) scan-shift CHECKS_DIR=$(DERIV_CHECKS_DIR)

# Power in the three modes, as for release 1.0.1, with the derivative's bench.
derivative-power: $(DERIV_DESIGN)
	$(DERIV_MAKE) power-modes POWER_DIR=$(DERIV_WORK)/power POWER_RECORD_NAME=flow_counter_8bank \
	  POWER_SDC_DIR=$(DERIV_SOURCE)/constraints \
	  POWER_FILES_workload="$(DERIV_SOURCE)/rtl/flow_counter_pkg.sv $(DERIV_SOURCE)/tb/flow_counter_tb.sv scripts/power_workload_dump.sv"

# The feed points of the sign-off configuration, printed again from the routed DEF, must
# equal the committed list.
DERIV_SOURCES_TOML := signoff/flow_counter_8bank_sources.toml

derivative-ir-sources: $(DERIV_DESIGN)
	$(DERIV_MAKE) route
	mkdir -p $(DERIV_WORK)
	python3 scripts/ir_sources.py $(DERIV_RESULTS)/6_final.def --height 130.14 > $(DERIV_WORK)/ir_sources.txt
	grep -v '^#' $(DERIV_SOURCES_TOML) | diff - $(DERIV_WORK)/ir_sources.txt
	echo "ir sources: $$(grep -c '"M7"' $(DERIV_WORK)/ir_sources.txt) feed points equal $(DERIV_SOURCES_TOML)"

# The spare cells of the routed layout, all unused.
derivative-spares: $(DERIV_DESIGN)
	$(DERIV_MAKE) route
	python3 scripts/spare_use.py --spares $(DERIV_RESULTS)/spare_cells.txt --def $(DERIV_RESULTS)/6_final.def --expect-used 0

# Every check runs whatever the others gave, and the target fails if any failed.
derivative-checks:
	status=0; \
	$(MAKE) --no-print-directory derivative-clock-check || status=1; \
	$(MAKE) --no-print-directory derivative-slvt-share || status=1; \
	$(MAKE) --no-print-directory -k derivative-switchover-layout derivative-four-state derivative-scan-shift \
	  derivative-power derivative-timeout-drain derivative-floorplan-check derivative-ir-sources derivative-spares \
	  || status=1; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 1.4
DERIV_VIEWS_DIR := $(DERIV_WORK)/views
DERIV_VIEWS_COMMITTED := views/release_1_4

.PHONY: derivative-views derivative-picture
derivative-views: derivative-route
	$(MAKE) --no-print-directory views VIEWS_DIR=$(DERIV_VIEWS_DIR) VIEWS_RESULTS=$(DERIV_RESULTS) \
	  VIEWS_COMMITTED=$(DERIV_VIEWS_COMMITTED) VIEWS_CONSTRAINT_DIR=$(DERIV_SOURCE)/constraints \
	  VIEWS_SWITCHOVER_RECORD=$(DERIV_SWITCHOVER_RECORD) VIEWS_NOTCH_PROBE="104.000 129.000 105.000 130.000"

# LAYOUT PICTURE
# The routed layout of the derivative, with the spare cells highlighted.
DERIV_PICTURE ?= runs/derivative_8bank_routed.png

derivative-picture: derivative-route
	grep -v '^#' $(DERIV_RESULTS)/spare_cells.txt | cut -d' ' -f1 > $(DERIV_WORK)/spare_cells.names
	test -s $(DERIV_WORK)/spare_cells.names
	PICTURE_DEF=$(DERIV_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(DERIV_PICTURE)) PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen PICTURE_MARK=$(DERIV_WORK)/spare_cells.names \
	  openroad -gui -no_init $(FLOW_PROJECT)/scripts/layout_picture.tcl > $(DERIV_WORK)/picture.log 2>&1 \
	  || { tail -5 $(DERIV_WORK)/picture.log; exit 1; }
	convert $(DERIV_PICTURE) -resize 480x -colors 64 -strip PNG8:$(DERIV_PICTURE)
	test -s $(DERIV_PICTURE)
