# RELEASE 1.1 ECO
# The patch in eco/ is applied to a copy of the frozen sources under build/eco/source, which
# is synthesized on its own. The layout stages then edit the routed database of the frozen
# release, each from the database of the stage before, in the flow variant 'eco'.
ECO_PATCH := eco/release_1_1.patch
ECO_WORK := build/eco
ECO_SOURCE := $(ECO_WORK)/source
ECO_DESIGN := $(ECO_WORK)/design.json
ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_COPIED := rtl tb model tests design.json
ECO_RESULTS = $(FLOW_WORK)/results/asap7/flow_counter/eco
ECO_START = $(FLOW_RESULTS)/6_final.odb
ECO_MAKE = $(FLOW_LATE_MAKE) FLOW_VARIANT=eco ECO_DIR=$(FLOW_PROJECT)/eco

.PHONY: eco-source eco-synth eco-cones eco-edit eco-route eco-repair eco-layout eco eco-check

# The post-route ECO stage of release 1.0.1 repairs its layout for the port budgets that this
# ECO will take (eco/port_budgets.tcl).
$(FLOW_PROJECT)/build/flow/eco.sha $(FLOW_PROJECT)/build/flow/eco.stamp: \
  FLOW_ECO_PLANNED_CHANGE = $(FLOW_PROJECT)/eco/port_budgets.tcl

# SOURCES
# The copy is made again whenever the patch or a copied file changes in content.
$(ECO_WORK)/source.sha: synth-inputs
	mkdir -p $(ECO_WORK)
	sha256sum $(ECO_PATCH) $$(find $(ECO_COPIED) -type f | sort) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_WORK)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 eco/source_paths.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $@.new
	mv $@.new $@

eco-source: $(ECO_DESIGN)

ECO_RTL_FILES = $(shell test -f $(ECO_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# FUNCTION OF THE PATCHED COPY
# The sign-off command's design and bench checks, the reference model's tests and the unit
# benches, all on the copy.
ECO_CONFIG := signoff/flow_counter_eco.toml

eco-check: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only design,bench --out $(ECO_WORK)/signoff_function
	cd $(ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests
	python3 $(ECO_SOURCE)/tests/unit/run_unit.py --build $(ECO_WORK)/unit --seeds 4

# SYNTHESIS
# The patched RTL goes through the frozen release's synthesis script unchanged.
$(ECO_SYNTH_DIR)/flow_counter.v: $(ECO_DESIGN) tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(NUM_BANKS) $(SYNTH_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	! grep 'SDC-002' $(ECO_SYNTH_DIR)/synth.log
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_DIR)/flow_counter.v

# CONES
$(ECO_WORK)/cones.tcl: $(ECO_SYNTH_DIR)/flow_counter.v $(SYNTH_DIR)/flow_counter.v eco/registers.txt eco/cone_copy.py
	python3 eco/cone_copy.py --netlist $(ECO_SYNTH_DIR)/flow_counter.v --start-netlist $(SYNTH_DIR)/flow_counter.v \
	  --registers eco/registers.txt $(addprefix --lib ,$(ASAP7_SS_LIBS)) --tcl $@.new --report $(ECO_WORK)/cones.txt
	mv $@.new $@

eco-cones: $(ECO_WORK)/cones.tcl

# LAYOUT
# Each stage restarts when its script, its input database or the cones change in content.
ECO_STAGES := edit route repair
ECO_STAGE_edit := 2_edit
ECO_STAGE_route := 3_route
ECO_STAGE_repair := 4_repair
eco_db = $(ECO_RESULTS)/eco_$(ECO_STAGE_$(1)).odb

$(ECO_WORK)/stages.sha: $(ECO_WORK)/cones.tcl flow-inputs
	sha256sum $(ECO_WORK)/cones.tcl eco/*.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(call eco_db,edit): $(ECO_START) $(ECO_WORK)/stages.sha
	mkdir -p $(ECO_RESULTS)
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/edit.tcl RUN_LOG_NAME_STEM=eco_2_edit \
	  ECO_INPUT=$(ECO_START) ECO_OUTPUT=$@.trial ECO_CELLS_OUTPUT=$(ECO_RESULTS)/eco_1_cells.odb \
	  ECO_CONES=$(abspath $(ECO_WORK)/cones.tcl) \
	  ECO_CHAINS_INPUT=$(FLOW_RESULTS)/scan_chains.txt ECO_CHAINS_OUTPUT=$(ECO_RESULTS)/scan_chains.txt
	$(call eco_keep,$@)

$(call eco_db,route): $(call eco_db,edit)
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route \
	  ECO_INPUT=$< ECO_OUTPUT=$@.trial
	$(call eco_keep,$@)

$(call eco_db,repair): $(call eco_db,route)
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_4_repair \
	  ECO_INPUT=$< ECO_OUTPUT=$@.trial
	$(call eco_keep,$@)

# A stage writes its database and lists under a trial name, which it keeps only on success.
define eco_keep
	test -s $(1).trial
	for kind in cells removed nets; do mv $(1).$$kind $(basename $(1)).$$kind; done
	mv $(1).trial $(1)
endef
eco-edit: $(call eco_db,edit)
eco-route: $(call eco_db,route)
eco-repair: $(call eco_db,repair)

# FINISHING
# The stock finishing steps of the flow write the final database, DEF, netlist, SPEF and GDS
# of the variant.
$(ECO_RESULTS)/6_final.def: $(call eco_db,repair)
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_MAKE) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) do-gds

eco-layout: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
eco: eco-layout

# OWN CHECKS ON THE ECO LAYOUT
# The project's checks of release 1.0.1, pointed at the ECO's layout and the patched
# sources. Power is taken in func_high only, with the patched bench's workload.
ECO_CHECKS_DIR := $(ECO_WORK)/checks
ECO_SOURCES = $(ECO_RTL_FILES) $(ECO_SOURCE)/tb/models/fakeregfile_128x64.sv $(ECO_SOURCE)/tb/models/kit_cells.sv

.PHONY: eco-checks eco-clock-check eco-slvt-share eco-scan-shift eco-four-state eco-switchover-layout eco-power
eco-clock-check: $(ECO_RESULTS)/6_final.def
	for mode in func_high func_low; do \
	  $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/clock_check.tcl RUN_LOG_NAME_STEM=clock_check_$$mode \
	    CLOCK_CHECK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_CHECK_MODE=$$mode \
	    CLOCK_CHECK_SDC=$(FLOW_PROJECT)/constraints/$$mode.sdc || exit 1; \
	done

eco-slvt-share: $(ECO_RESULTS)/6_final.def
	python3 scripts/slvt_share.py $<

eco-scan-shift: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-shift SCAN_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-four-state: $(ECO_DESIGN)
	$(MAKE) --no-print-directory four-state CHECKS_DIR=$(ECO_CHECKS_DIR) FOUR_STATE_SOURCES="$(ECO_SOURCES)"

eco-switchover-layout: $(ECO_RESULTS)/6_final.def $(ECO_DESIGN)
	$(MAKE) --no-print-directory switchover-layout CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_SOURCES="$(ECO_SOURCES)" \
	  CHECKS_MODEL_DIR=$(ECO_SOURCE)/model \
	  LAYOUT_SWITCH_NETLIST=$(ECO_RESULTS)/6_final.v LAYOUT_SWITCH_PACKAGE=$(ECO_SOURCE)/rtl/flow_counter_pkg.sv \
	  LAYOUT_SWITCH_SPEF_SS=$(ECO_RESULTS)/6_final.spef LAYOUT_SWITCH_SPEF_FF=$(ECO_RESULTS)/6_final.spef

eco-power: $(ECO_RESULTS)/6_final.def $(ECO_DESIGN)
	$(MAKE) --no-print-directory power-modes POWER_DIR=$(ECO_WORK)/power POWER_RESULTS=$(ECO_RESULTS) \
	  POWER_MODES=func_high POWER_RECORD_NAME=flow_counter_eco \
	  POWER_FILES_workload="$(ECO_SOURCE)/rtl/flow_counter_pkg.sv $(ECO_SOURCE)/tb/flow_counter_tb.sv scripts/power_workload_dump.sv"

# Every check runs whatever the others gave, and the target fails if any failed.
eco-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-clock-check || status=1; \
	$(MAKE) --no-print-directory eco-slvt-share || status=1; \
	$(MAKE) --no-print-directory -k eco-switchover-layout eco-four-state eco-scan-shift eco-power || status=1; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 1.1
# Built from the ECO's layout as make views builds those of release 1.0.1, and committed
# apart from them in views/release_1_1.
ECO_VIEWS_DIR := $(ECO_WORK)/views
ECO_VIEWS_COMMITTED := views/release_1_1

.PHONY: eco-views
eco-views: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_RESULTS=$(ECO_RESULTS) \
	  VIEWS_COMMITTED=$(ECO_VIEWS_COMMITTED) VIEWS_SWITCHOVER_RECORD=runs/eco_1_1_switchover_record.txt

# LAYOUT PICTURE
# The routed ECO layout, with every cell that the ECO added highlighted.
ECO_PICTURE ?= runs/eco_1_1_routed.png

.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_WORK)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(ECO_PICTURE)) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  PICTURE_MARK=$(ECO_RESULTS)/eco_4_repair.cells \
	  openroad -gui -no_init $(FLOW_PROJECT)/scripts/layout_picture.tcl > $(ECO_WORK)/picture.log 2>&1 \
	  || { tail -5 $(ECO_WORK)/picture.log; exit 1; }
	convert $(ECO_PICTURE) -resize 480x -colors 64 -strip PNG8:$(ECO_PICTURE)
	test -s $(ECO_PICTURE)
