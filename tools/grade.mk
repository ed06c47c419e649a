# 1.25 GHZ GRADE
# The grade's sources are a copy of release 1.1's (the frozen sources with the release 1.1
# patch) with the constraints and flow scripts, changed by the grade's patch and joined by
# its own scripts. It is synthesized and laid out from RTL by the project's rules, pointed
# at the copy and at a work folder of its own by a recursive make.
GRADE_DIR := grade_1250
GRADE_PATCH := $(GRADE_DIR)/grade_1250.patch
GRADE_WORK := build/grade
GRADE_SOURCE := $(GRADE_WORK)/source
GRADE_DESIGN := $(GRADE_WORK)/design.json
GRADE_RESULTS := $(GRADE_WORK)/flow/results/asap7/flow_counter/base
GRADE_CONFIG := signoff/flow_counter_1250.toml
GRADE_PERIOD_NS := 0.8
GRADE_MIN_PHASE_PS := 399.6
GRADE_MACRO_MW := 3.34
GRADE_COPIED := constraints flow

include $(GRADE_DIR)/settings.mk

.PHONY: grade-source grade-check grade-unit grade-synth grade-place grade-equivalence grade-early grade-floorplan-check \
	grade-cts grade-global-route grade-route grade-ci

# SOURCES
$(GRADE_WORK)/source.sha: $(ECO_DESIGN) synth-inputs
	mkdir -p $(GRADE_WORK)
	sha256sum $(ECO_WORK)/source.sha $$(find $(GRADE_COPIED) $(GRADE_DIR) -type f | sort) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DESIGN): $(GRADE_WORK)/source.sha
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(ECO_SOURCE)/. $(GRADE_SOURCE)/
	cp -r $(GRADE_COPIED) $(GRADE_SOURCE)/
	cp -r $(GRADE_DIR)/flow/. $(GRADE_SOURCE)/flow/
	patch -p1 --no-backup-if-mismatch -s -d $(GRADE_SOURCE) < $(GRADE_PATCH)
	python3 eco/source_paths.py $(GRADE_SOURCE)/design.json $(GRADE_SOURCE) \
	  | python3 $(GRADE_DIR)/flow_paths.py $(GRADE_SOURCE) > $@.new
	mv $@.new $@

grade-source: $(GRADE_DESIGN)

GRADE_RTL_FILES = $(shell test -f $(GRADE_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

# RULES POINTED AT THE GRADE
GRADE_VARS = DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_WORK)/synth \
	SYNTH_SDC=$(GRADE_SOURCE)/constraints/flow.sdc SYNTH_CONSTRAINTS="$(sort $(wildcard $(GRADE_SOURCE)/constraints/*.sdc))" \
	FLOW_WORK=$(abspath $(GRADE_WORK)/flow) FLOW_NETLIST=$(GRADE_WORK)/synth/flow_counter.v \
	FLOW_CONSTRAINT_DIR=$(abspath $(GRADE_SOURCE)/constraints) FLOW_SCRIPT_DIR=$(abspath $(GRADE_SOURCE)/flow) \
	SIGNOFF_CONFIG=$(GRADE_CONFIG) EARLY_OUT=build/signoff/grade_early \
	EQ_DIR=$(GRADE_WORK)/eqcheck EQ_FLOW_NETLIST=$(GRADE_RESULTS)/3_place.v \
	FLOW_ECO_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) FLOW_ECO_PLANNED_CHANGE=$(abspath $(GRADE_DIR)/eco_taps.tcl) FLOW_KEEP_LOGIC=1
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

# FUNCTION OF THE GRADE'S COPY
# The bench and model are release 1.1's, run at the grade's clock.
grade-check: $(GRADE_DESIGN) grade-unit
	signoff run $(GRADE_CONFIG) --only design,bench --out $(GRADE_WORK)/signoff_function

# UNIT BENCHES OF THE GRADE
# The release's unit benches on the grade's copy, and the pace bench of the grade's
# sweepers, which must end in BENCH PASS with exit status 0.
GRADE_UNIT_DIR := $(GRADE_WORK)/unit
GRADE_PACE_FILES = $(addprefix $(GRADE_SOURCE)/rtl/,flow_counter_pkg.sv sweep_timer.sv sweeper.sv) grade_1250/tests/pace_tb.sv

grade-unit: $(GRADE_DESIGN)
	rm -rf $(GRADE_UNIT_DIR)
	mkdir -p $(GRADE_UNIT_DIR)/pace
	python3 $(GRADE_SOURCE)/tests/unit/run_unit.py --build $(GRADE_UNIT_DIR) --seeds 4
	verilator --binary --timing -Wno-fatal -j 4 --top-module pace_tb -Mdir $(GRADE_UNIT_DIR)/pace/obj \
	  $(GRADE_PACE_FILES) > $(GRADE_UNIT_DIR)/pace/build.log 2>&1 || { tail -20 $(GRADE_UNIT_DIR)/pace/build.log; exit 1; }
	$(GRADE_UNIT_DIR)/pace/obj/Vpace_tb > $(GRADE_UNIT_DIR)/pace/run.log 2>&1 || { tail -20 $(GRADE_UNIT_DIR)/pace/run.log; exit 1; }
	grep -E '^(PASS|FAIL|NOTE)' $(GRADE_UNIT_DIR)/pace/run.log
	test "$$(grep -v '^- ' $(GRADE_UNIT_DIR)/pace/run.log | tail -n 1)" = "BENCH PASS"

# SYNTHESIS AND LAYOUT
grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth

grade-place: grade-synth $(MACRO_VIEW)
	$(GRADE_MAKE) place

grade-equivalence: grade-place
	$(GRADE_MAKE) equivalence

grade-early: grade-place
	$(GRADE_MAKE) early

grade-floorplan-check: grade-place
	$(GRADE_MAKE) floorplan-check

grade-cts: grade-place
	$(GRADE_MAKE) cts

grade-global-route: grade-place
	$(GRADE_MAKE) global-route

grade-route: grade-place
	$(GRADE_MAKE) route

grade-ci: grade-check grade-place grade-equivalence grade-early grade-floorplan-check

# HAND-OFF VIEWS OF THE GRADE
# Built from the grade's layout as make views builds those of release 1.0.1, with the
# grade's constraints, and committed apart in views/release_1_2_1.
GRADE_VIEWS_DIR := $(GRADE_WORK)/views
GRADE_VIEWS_COMMITTED := views/release_1_2_1

.PHONY: grade-views grade-picture
grade-views: grade-route
	$(MAKE) --no-print-directory views VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_RESULTS=$(GRADE_RESULTS) \
	  VIEWS_COMMITTED=$(GRADE_VIEWS_COMMITTED) VIEWS_CONSTRAINT_DIR=$(GRADE_SOURCE)/constraints \
	  VIEWS_SWITCHOVER_RECORD=runs/grade_1250_switchover_record.txt

# LAYOUT PICTURE
# The routed layout of the grade, with the spare cells highlighted.
GRADE_PICTURE ?= runs/grade_1250_routed.png

grade-picture: grade-route
	grep -v '^#' $(GRADE_RESULTS)/spare_cells.txt | cut -d' ' -f1 > $(GRADE_WORK)/spare_cells.names
	test -s $(GRADE_WORK)/spare_cells.names
	PICTURE_DEF=$(GRADE_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(GRADE_PICTURE)) PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen PICTURE_MARK=$(GRADE_WORK)/spare_cells.names \
	  openroad -gui -no_init $(FLOW_PROJECT)/scripts/layout_picture.tcl > $(GRADE_WORK)/picture.log 2>&1 \
	  || { tail -5 $(GRADE_WORK)/picture.log; exit 1; }
	convert $(GRADE_PICTURE) -resize 480x -colors 64 -strip PNG8:$(GRADE_PICTURE)
	test -s $(GRADE_PICTURE)

# KNOWN RISKS ON THE GRADE
# The bank hops, the accumulate loop and the trees of the grade's layout, against the
# extraction and timing of its last sign-off run.
.PHONY: grade-known-risks
grade-known-risks: grade-route
	$(MAKE) --no-print-directory known-risks RISKS_DIR=$(GRADE_WORK)/known_risks RISKS_LAYOUT=$(GRADE_RESULTS)/6_final.def \
	  RISKS_SPEF_DIR=build/signoff/flow_counter_1250/parasitics RISKS_SIGNOFF_TIMING=build/signoff/flow_counter_1250/timing \
	  RISKS_CONSTRAINT_DIR=$(GRADE_SOURCE)/constraints
