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
