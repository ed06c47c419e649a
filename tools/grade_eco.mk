# RELEASE 1.3 ECO OF THE 1.25 GHZ GRADE
# The patch in eco/ is applied to a copy of the grade's sources under build/grade_eco, which
# is synthesized on its own for the proofs. The layout is a metal-only change of the grade's
# routed database in the flow variant eco13: the routing session rewires spare cells and
# routes the changed nets alone, the spliced layout goes through the flow's final report
# and GDS steps.
GRADE_ECO_PATCH := eco/release_1_3.patch
GRADE_ECO_SCRIPTS := eco/release_1_3
GRADE_ECO_WORK := build/grade_eco
GRADE_ECO_SOURCE := $(GRADE_ECO_WORK)/source
GRADE_ECO_DESIGN := $(GRADE_ECO_WORK)/design.json
GRADE_ECO_CONFIG := signoff/flow_counter_1250_eco.toml
GRADE_ECO_RESULTS := $(GRADE_WORK)/flow/results/asap7/flow_counter/eco13
GRADE_ECO_THREADS := 8
GRADE_ECO_LAYERS := M2 M4

.PHONY: grade-eco-source grade-eco-check grade-eco-unit grade-eco-synth grade-eco-layout grade-eco

# SOURCES
$(GRADE_ECO_WORK)/source.sha: $(GRADE_DESIGN) synth-inputs
	mkdir -p $(GRADE_ECO_WORK)
	sha256sum $(GRADE_WORK)/source.sha $(GRADE_ECO_PATCH) eco/source_paths.py $(GRADE_DIR)/flow_paths.py > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_ECO_DESIGN): $(GRADE_ECO_WORK)/source.sha
	rm -rf $(GRADE_ECO_SOURCE)
	mkdir -p $(GRADE_ECO_SOURCE)
	cp -r $(GRADE_SOURCE)/. $(GRADE_ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -s -d $(GRADE_ECO_SOURCE) < $(GRADE_ECO_PATCH)
	python3 eco/source_paths.py $(GRADE_ECO_SOURCE)/design.json $(GRADE_ECO_SOURCE) \
	  | python3 $(GRADE_DIR)/flow_paths.py $(GRADE_ECO_SOURCE) > $@.new
	mv $@.new $@

grade-eco-source: $(GRADE_ECO_DESIGN)

GRADE_ECO_RTL_FILES = $(shell test -f $(GRADE_ECO_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_ECO_DESIGN)"))["files"]))')

# FUNCTION OF THE PATCHED COPY
grade-eco-check: $(GRADE_ECO_DESIGN) grade-eco-unit
	signoff run $(GRADE_ECO_CONFIG) --only design,bench --out $(GRADE_ECO_WORK)/signoff_function

# SYNTHESIS
# The patched RTL through the grade's synthesis, as the reference of the layout's proofs.
grade-eco-synth: $(GRADE_ECO_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(GRADE_ECO_DESIGN) SYNTH_DIR=$(GRADE_ECO_WORK)/synth \
	  SYNTH_SDC=$(GRADE_SOURCE)/constraints/flow.sdc

# LAYOUT
# The routing session restarts when its scripts or the grade's routed database change in
# content.
$(GRADE_ECO_WORK)/layout.sha: grade-route
	mkdir -p $(GRADE_ECO_WORK)
	sha256sum $(GRADE_RESULTS)/6_final.odb $(GRADE_ECO_SCRIPTS)/* | sed 's| $(FLOW_PROJECT)/| |' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_ECO_RESULTS)/6_1_fill.def: $(GRADE_ECO_WORK)/layout.sha
	mkdir -p $(GRADE_ECO_RESULTS)
	rm -f $@
	ECO13_INPUT=$(abspath $(GRADE_RESULTS)/6_final.odb) ECO13_EDITED_DEF=$(abspath $(GRADE_ECO_RESULTS))/eco_1_edited.def \
	  ECO13_ROUTED_DEF=$(abspath $(GRADE_ECO_RESULTS))/eco_2_routed.def ECO13_NETS=$(abspath $(GRADE_ECO_RESULTS))/eco_nets.txt \
	  ECO13_THREADS=$(GRADE_ECO_THREADS) ECO13_BOTTOM=$(word 1,$(GRADE_ECO_LAYERS)) ECO13_TOP=$(word 2,$(GRADE_ECO_LAYERS)) \
	  laypnr -exit $(GRADE_ECO_SCRIPTS)/route.tcl > $(GRADE_ECO_RESULTS)/eco_route.log 2>&1 \
	  || { tail -20 $(GRADE_ECO_RESULTS)/eco_route.log; exit 1; }
	python3 $(GRADE_ECO_SCRIPTS)/splice.py --edited $(GRADE_ECO_RESULTS)/eco_1_edited.def \
	  --routed $(GRADE_ECO_RESULTS)/eco_2_routed.def --nets $(GRADE_ECO_RESULTS)/eco_nets.txt --output $@.new
	mv $@.new $@

# The flow's final steps of the variant read 6_1_fill.odb and the routed constraints.
$(GRADE_ECO_RESULTS)/6_final.def: $(GRADE_ECO_RESULTS)/6_1_fill.def
	rm -f $(GRADE_ECO_RESULTS)/6_final.*
	$(MAKE) --no-print-directory $(GRADE_VARS) grade-eco-finish

GRADE_ECO_FLOW = $(FLOW_LATE_MAKE) FLOW_VARIANT=eco13

.PHONY: grade-eco-finish
grade-eco-finish:
	cp $(FLOW_RESULTS)/5_route.sdc $(GRADE_ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(GRADE_ECO_RESULTS)/6_1_fill.sdc
	$(GRADE_ECO_FLOW) run RUN_SCRIPT=$(FLOW_PROJECT)/$(GRADE_ECO_SCRIPTS)/load.tcl RUN_LOG_NAME_STEM=eco_3_load \
	  ECO13_DEF=$(abspath $(GRADE_ECO_RESULTS))/6_1_fill.def ECO13_OUTPUT=$(abspath $(GRADE_ECO_RESULTS))/6_1_fill.odb
	$(GRADE_ECO_FLOW) do-6_final.sdc do-6_report
	$(GRADE_ECO_FLOW) do-gds
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/spare_cells.txt $(GRADE_ECO_RESULTS)/

grade-eco-layout: $(GRADE_ECO_RESULTS)/6_final.def
grade-eco: grade-eco-layout

# UNIT BENCH OF THE PACE
# The release 1.3 pace bench on the patched copy's timer and sweepers, which must end in
# BENCH PASS with exit status 0.
GRADE_ECO_UNIT_DIR := $(GRADE_ECO_WORK)/unit
GRADE_ECO_PACE_FILES = $(addprefix $(GRADE_ECO_SOURCE)/rtl/,flow_counter_pkg.sv sweep_timer.sv sweeper.sv) eco/tests/pace_tb.sv

grade-eco-unit: $(GRADE_ECO_DESIGN)
	rm -rf $(GRADE_ECO_UNIT_DIR)
	mkdir -p $(GRADE_ECO_UNIT_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module pace_tb -Mdir $(GRADE_ECO_UNIT_DIR)/obj \
	  $(GRADE_ECO_PACE_FILES) > $(GRADE_ECO_UNIT_DIR)/build.log 2>&1 || { tail -20 $(GRADE_ECO_UNIT_DIR)/build.log; exit 1; }
	$(GRADE_ECO_UNIT_DIR)/obj/Vpace_tb > $(GRADE_ECO_UNIT_DIR)/run.log 2>&1 || { tail -20 $(GRADE_ECO_UNIT_DIR)/run.log; exit 1; }
	grep -E '^(RESULT|FIGURE|PASS|FAIL)' $(GRADE_ECO_UNIT_DIR)/run.log
	test "$$(grep -v '^- ' $(GRADE_ECO_UNIT_DIR)/run.log | tail -n 1)" = "BENCH PASS"

# PATHS OF THE CHANGE
# The paths through the changed nets at SS and FF in func_high, on the layout and the
# extraction of the last sign-off run of the ECO's configuration. OpenROAD runs the script,
# as it does the known risks.
GRADE_ECO_PATHS_DIR := $(GRADE_ECO_WORK)/paths
GRADE_ECO_SIGNOFF := build/signoff/flow_counter_1250_eco

.PHONY: grade-eco-paths
grade-eco-paths: $(RISKS_MACRO_LIB)
	mkdir -p $(GRADE_ECO_PATHS_DIR)
	for corner in SS FF; do \
	  PATHS_LAYOUT=$(abspath $(GRADE_ECO_RESULTS))/6_final.def PATHS_LEFS="$(FLOW_LEFS)" \
	    PATHS_SPEF=$(abspath $(GRADE_ECO_SIGNOFF))/parasitics/$$corner.spef \
	    PATHS_LIBS="$(strip $(call risks_libs,$${corner}))" PATHS_SDC=$(abspath $(GRADE_ECO_SOURCE))/constraints/func_high.sdc \
	    openroad -threads 1 -no_init -no_splash -exit scripts/eco_paths.tcl > $(GRADE_ECO_PATHS_DIR)/func_high_$$corner.txt 2>&1 \
	    || { tail -5 $(GRADE_ECO_PATHS_DIR)/func_high_$$corner.txt; exit 1; }; \
	  grep -A3 -m2 "^Endpoint" $(GRADE_ECO_PATHS_DIR)/func_high_$$corner.txt; \
	done

# OWN CHECKS ON THE ECO LAYOUT
# The grade's checks pointed at the ECO's layout and the patched copy. The clock check runs
# in the flow variant of the ECO, so that its logs stay apart from the grade's.
GRADE_ECO_CHECKS_DIR := $(GRADE_ECO_WORK)/checks
GRADE_ECO_SOURCES = $(GRADE_ECO_RTL_FILES) $(GRADE_ECO_SOURCE)/tb/models/fakeregfile_128x64.sv \
  $(GRADE_ECO_SOURCE)/tb/models/kit_cells.sv
GRADE_ECO_USED_SPARES := 10

.PHONY: grade-eco-checks grade-eco-clock-check grade-eco-clock-run grade-eco-slvt-share grade-eco-switchover-layout \
	grade-eco-four-state grade-eco-scan-shift grade-eco-power grade-eco-timeout-drain grade-eco-floorplan-check \
	grade-eco-masks

grade-eco-clock-check: $(GRADE_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(GRADE_VARS) grade-eco-clock-run

grade-eco-clock-run:
	for mode in func_high func_low; do \
	  $(GRADE_ECO_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/clock_check.tcl RUN_LOG_NAME_STEM=clock_check_$$mode \
	    CLOCK_CHECK_ODB=$(abspath $(GRADE_ECO_RESULTS))/6_final.odb CLOCK_CHECK_MODE=$$mode \
	    CLOCK_CHECK_SDC=$(FLOW_CONSTRAINT_DIR)/$$mode.sdc || exit 1; \
	done

grade-eco-slvt-share: $(GRADE_ECO_RESULTS)/6_final.def
	python3 scripts/slvt_share.py $<

grade-eco-switchover-layout: $(GRADE_ECO_RESULTS)/6_final.def $(GRADE_ECO_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) switchover-layout CHECKS_DIR=$(GRADE_ECO_CHECKS_DIR) \
	  CHECKS_SOURCES="$(GRADE_ECO_SOURCES)" CHECKS_MODEL_DIR=$(GRADE_ECO_SOURCE)/model \
	  LAYOUT_SWITCH_NETLIST=$(GRADE_ECO_RESULTS)/6_final.v LAYOUT_SWITCH_PACKAGE=$(GRADE_ECO_SOURCE)/rtl/flow_counter_pkg.sv \
	  LAYOUT_SWITCH_SPEF_SS=$(GRADE_ECO_RESULTS)/6_final.spef LAYOUT_SWITCH_SPEF_FF=$(GRADE_ECO_RESULTS)/6_final.spef \
	  CHECKS_HI_PERIOD_NS=$(GRADE_PERIOD_NS) CHECKS_MIN_PHASE_PS=$(GRADE_MIN_PHASE_PS)

grade-eco-four-state: $(GRADE_ECO_DESIGN)
	$(MAKE) --no-print-directory four-state CHECKS_DIR=$(GRADE_ECO_CHECKS_DIR) FOUR_STATE_SOURCES="$(GRADE_ECO_SOURCES)" \
	  CHECKS_HI_PERIOD_NS=$(GRADE_PERIOD_NS)

grade-eco-scan-shift: $(GRADE_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(GRADE_VARS) scan-shift SCAN_RESULTS=$(GRADE_ECO_RESULTS) CHECKS_DIR=$(GRADE_ECO_CHECKS_DIR)

grade-eco-power: $(GRADE_ECO_RESULTS)/6_final.def $(GRADE_ECO_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) power-modes POWER_DIR=$(GRADE_ECO_WORK)/power POWER_RESULTS=$(GRADE_ECO_RESULTS) \
	  POWER_MODES=func_high POWER_RECORD_NAME=flow_counter_1250_eco POWER_RECORD_MACRO_MW=$(GRADE_MACRO_MW) \
	  POWER_HI_PERIOD_NS=$(GRADE_PERIOD_NS) POWER_SDC_DIR=$(GRADE_SOURCE)/constraints \
	  POWER_FILES_workload="$(GRADE_ECO_SOURCE)/rtl/flow_counter_pkg.sv $(GRADE_ECO_SOURCE)/tb/flow_counter_tb.sv scripts/power_workload_dump.sv"

# TIMEOUT DRAIN AND THE BENCH AT BOTH CLOCKS
# The sign-off takes twelve runs of the patched bench at 800 ps. Every run of
# tb/run_bench.sh, the release's fifteen and the patch's eight, runs here at 800 ps and at
# 888.9 ps, and the workload's and the host-clears drain must end within 16 passes.
GRADE_ECO_DRAIN_DIR := $(GRADE_ECO_WORK)/timeout_drain

grade-eco-timeout-drain: $(GRADE_ECO_DESIGN)
	rm -rf $(GRADE_ECO_DRAIN_DIR)
	mkdir -p $(GRADE_ECO_DRAIN_DIR)
	for period in $(GRADE_PERIOD_NS) 0.8889; do \
	  BENCH_BUILD=$(abspath $(GRADE_ECO_DRAIN_DIR))/bench_$$period BENCH_PERIOD_NS=$$period \
	    $(GRADE_ECO_SOURCE)/tb/run_bench.sh > $(GRADE_ECO_DRAIN_DIR)/bench_$$period.txt \
	    || { cat $(GRADE_ECO_DRAIN_DIR)/bench_$$period.txt; exit 1; }; \
	  echo "bench at $$period ns: $$(tail -n 1 $(GRADE_ECO_DRAIN_DIR)/bench_$$period.txt)"; \
	  for test in workload host_clears; do \
	    cp $(GRADE_ECO_DRAIN_DIR)/bench_$$period/test_$$test.log $(GRADE_ECO_DRAIN_DIR)/$${test}_$$period.log; \
	  done; \
	done
	for period in $(GRADE_PERIOD_NS) 0.8889; do \
	  for test in workload host_clears; do \
	    log=$(GRADE_ECO_DRAIN_DIR)/$${test}_$$period.log; \
	    test "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" || exit 1; \
	    ! grep -q "BENCH FAIL" $$log || exit 1; \
	    echo "$$test at $$period ns: $$(grep -h -o 'every idle flow timed out within [0-9.]* passes' $$log)"; \
	  done; \
	  grep -q " $(GRADE_DRAIN_FLOWS) timeouts, 0 sweeper errors, $(GRADE_DRAIN_FLOWS) flows checked exactly" \
	    $(GRADE_ECO_DRAIN_DIR)/workload_$$period.log || exit 1; \
	done

# FLOORPLAN AND SPARE CELLS
# The floorplan check reads a placed layout, and the ECO keeps every cell of the grade's
# (the sign-off's frozen base layers), so it runs on the grade's placement. The spare cells
# of the ECO's final layout are counted by cluster as used or left.
grade-eco-floorplan-check: $(GRADE_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory grade-floorplan-check
	python3 scripts/spare_use.py --spares $(GRADE_RESULTS)/spare_cells.txt --def $< \
	  --expect-used $(GRADE_ECO_USED_SPARES)
	python3 scripts/spare_use.py --spares $(GRADE_RESULTS)/spare_cells.txt --def $(GRADE_ECO_RESULTS)/6_final.def \
	  --expect-used $(GRADE_ECO_USED_SPARES)

# MASKS
# The GDS of release 1.2.1 and of the ECO compared layer by layer; the release notes list the
# layers that differ.
grade-eco-masks: $(GRADE_ECO_RESULTS)/6_final.def
	mkdir -p $(GRADE_ECO_WORK)
	$(PYTHON_EXE) scripts/gds_layers.py $(GRADE_RESULTS)/6_final.gds $(GRADE_ECO_RESULTS)/6_final.gds \
	  --names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(GRADE_ECO_WORK)/masks.txt
	awk '$$6 != "0.000000" || $$1 == "gds_layers:"' $(GRADE_ECO_WORK)/masks.txt

# Every check runs whatever the others gave, and the target fails if any failed.
grade-eco-checks:
	status=0; \
	$(MAKE) --no-print-directory grade-eco-clock-check || status=1; \
	$(MAKE) --no-print-directory grade-eco-slvt-share || status=1; \
	$(MAKE) --no-print-directory -k grade-eco-switchover-layout grade-eco-four-state grade-eco-scan-shift grade-eco-power \
	  grade-eco-timeout-drain grade-eco-floorplan-check grade-eco-masks || status=1; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 1.3
GRADE_ECO_VIEWS_DIR := $(GRADE_ECO_WORK)/views
GRADE_ECO_VIEWS_COMMITTED := views/release_1_3

.PHONY: grade-eco-views grade-eco-picture
grade-eco-views: $(GRADE_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory views VIEWS_DIR=$(GRADE_ECO_VIEWS_DIR) VIEWS_RESULTS=$(GRADE_ECO_RESULTS) \
	  VIEWS_COMMITTED=$(GRADE_ECO_VIEWS_COMMITTED) VIEWS_CONSTRAINT_DIR=$(GRADE_SOURCE)/constraints \
	  VIEWS_SWITCHOVER_RECORD=runs/grade_1250_eco_switchover_record.txt

# LAYOUT PICTURE
# The routed ECO layout with the spare cells that the change uses highlighted.
GRADE_ECO_PICTURE ?= runs/grade_1250_eco_routed.png

grade-eco-picture: $(GRADE_ECO_RESULTS)/6_final.def
	python3 scripts/spare_use.py --spares $(GRADE_RESULTS)/spare_cells.txt --def $< --expect-used $(GRADE_ECO_USED_SPARES) \
	  | awk 'NR > 1 && $$1 ~ /^[0-9]+$$/ { for (field = 4; field <= NF; field++) if ($$field != "-") print $$field }' \
	  > $(GRADE_ECO_WORK)/used_spares.names
	test -s $(GRADE_ECO_WORK)/used_spares.names
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(GRADE_ECO_PICTURE)) PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen PICTURE_MARK=$(GRADE_ECO_WORK)/used_spares.names \
	  PICTURE_MARK_NETS=$(abspath $(GRADE_ECO_RESULTS))/eco_nets.txt \
	  openroad -gui -no_init $(FLOW_PROJECT)/scripts/layout_picture.tcl > $(GRADE_ECO_WORK)/picture.log 2>&1 \
	  || { tail -5 $(GRADE_ECO_WORK)/picture.log; exit 1; }
	convert $(GRADE_ECO_PICTURE) -resize 480x -colors 64 -strip PNG8:$(GRADE_ECO_PICTURE)
	test -s $(GRADE_ECO_PICTURE)

# RELEASED BENCH ON RELEASE 1.3
# The grade's bench as released, unchanged, on the patched copy's RTL: its fifteen runs at
# 800 ps and at 888.9 ps.
GRADE_ECO_RELEASED_DIR := $(GRADE_ECO_WORK)/released_bench

.PHONY: grade-eco-released-bench
grade-eco-released-bench: $(GRADE_ECO_DESIGN)
	rm -rf $(GRADE_ECO_RELEASED_DIR)
	mkdir -p $(GRADE_ECO_RELEASED_DIR)
	cp -r $(GRADE_ECO_SOURCE) $(GRADE_ECO_RELEASED_DIR)/source
	rm -rf $(GRADE_ECO_RELEASED_DIR)/source/tb
	cp -r $(GRADE_SOURCE)/tb $(GRADE_ECO_RELEASED_DIR)/source/tb
	sed 's/^PERIOD_NS=0.8889$$/PERIOD_NS=$(GRADE_PERIOD_NS)/' $(GRADE_SOURCE)/tb/run_bench.sh \
	  > $(GRADE_ECO_RELEASED_DIR)/source/tb/run_bench_grade.sh
	chmod +x $(GRADE_ECO_RELEASED_DIR)/source/tb/run_bench_grade.sh
	! cmp -s $(GRADE_SOURCE)/tb/run_bench.sh $(GRADE_ECO_RELEASED_DIR)/source/tb/run_bench_grade.sh
	BENCH_BUILD=$(abspath $(GRADE_ECO_RELEASED_DIR))/bench_0.8889 $(GRADE_ECO_RELEASED_DIR)/source/tb/run_bench.sh \
	  > $(GRADE_ECO_RELEASED_DIR)/bench_0.8889.txt || { cat $(GRADE_ECO_RELEASED_DIR)/bench_0.8889.txt; exit 1; }
	BENCH_BUILD=$(abspath $(GRADE_ECO_RELEASED_DIR))/bench_$(GRADE_PERIOD_NS) \
	  $(GRADE_ECO_RELEASED_DIR)/source/tb/run_bench_grade.sh \
	  > $(GRADE_ECO_RELEASED_DIR)/bench_$(GRADE_PERIOD_NS).txt || { cat $(GRADE_ECO_RELEASED_DIR)/bench_$(GRADE_PERIOD_NS).txt; exit 1; }
	for period in $(GRADE_PERIOD_NS) 0.8889; do \
	  log=$(GRADE_ECO_RELEASED_DIR)/bench_$$period/test_workload.log; \
	  echo "released bench at $$period ns: $$(tail -n 1 $(GRADE_ECO_RELEASED_DIR)/bench_$$period.txt)," \
	    "$$(grep -h -o 'every idle flow timed out within [0-9.]* passes' $$log)"; \
	done
