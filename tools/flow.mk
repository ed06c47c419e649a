FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_CONSTRAINT_DIR ?= $(FLOW_PROJECT)/constraints
FLOW_SCRIPT_DIR ?= $(FLOW_PROJECT)/flow
FLOW_CONFIG ?= $(FLOW_SCRIPT_DIR)/config.mk
FLOW_SDC ?= $(FLOW_CONSTRAINT_DIR)/flow.sdc
FLOW_THREADS ?= 4
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/flow_counter/base
FLOW_LATE_HOOKS = $(addprefix $(FLOW_SCRIPT_DIR)/,pre_cts.tcl post_cts.tcl scan_reorder.tcl pre_global_route.tcl \
	clock_check.tcl eco.tcl)
FLOW_SCRIPTS = $(filter-out $(FLOW_LATE_HOOKS),$(sort $(wildcard $(FLOW_SCRIPT_DIR)/*.tcl))) $(FLOW_CONFIG)
FLOW_CONSTRAINTS = $(sort $(wildcard $(FLOW_CONSTRAINT_DIR)/*.sdc))
LAYPNR ?= $(shell command -v laypnr)

# The synthesis netlist and the zero-power macro view are named as their own rules name
# them, relative to the project, so that make builds them first.
FLOW_NETLIST ?= build/synth/flow_counter.v
FLOW_MACRO_LIB ?= build/views/fakeregfile_128x64.lib

# The netlist and SDC are copied in as the synthesis results of the stock flow, and -o keeps
# it from running Yosys on them.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(FLOW_SDC) MACRO_LIB=$(abspath $(FLOW_MACRO_LIB)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: place floorplan-check flow-inputs
flow-inputs:

# A checkout dates every file anew while build/ is kept, so the flow restarts on a change
# of its inputs' content. inputs.sha is rewritten only when a hash differs.
$(FLOW_WORK)/inputs.sha: $(FLOW_NETLIST) $(FLOW_MACRO_LIB) flow-inputs
	mkdir -p $(FLOW_WORK)
	sha256sum $(abspath $(FLOW_NETLIST) $(FLOW_MACRO_LIB)) $(sort $(FLOW_SDC) $(FLOW_CONSTRAINTS)) $(FLOW_SCRIPTS) \
	  | sed 's| $(FLOW_PROJECT)/| |' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A new netlist, SDC, macro view or flow script restarts the flow at the floorplan.
$(FLOW_WORK)/inputs.stamp: $(FLOW_WORK)/inputs.sha
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb
	touch $@

$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/inputs.stamp
	$(FLOW_MAKE) place

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# The placed netlist carries the stitched scan chains, for the equivalence check.
$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl

place: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v $(FLOW_RESULTS)/2_floorplan.def

FLOW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS = $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_LEF_DIR)/fakeregfile_128x64.lef

floorplan-check: place
	python3 $(FLOW_PROJECT)/scripts/check_floorplan.py --config $(FLOW_CONFIG) \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/3_place.def \
		$(addprefix --lef ,$(FLOW_LEFS))

# The placed layout as shown in the README, about 800 pixels wide.
FLOW_PICTURE ?= runs/flow_counter_placed.png

.PHONY: picture
picture: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(dir $(FLOW_PICTURE))
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(FLOW_PICTURE)) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init $(FLOW_PROJECT)/scripts/layout_picture.tcl > $(FLOW_WORK)/picture.log 2>&1 \
	  || { tail -5 $(FLOW_WORK)/picture.log; exit 1; }
	convert $(FLOW_PICTURE) -resize 480x -colors 64 -strip PNG8:$(FLOW_PICTURE)
	test -s $(FLOW_PICTURE)

# The routed layout with the clock tree, which is routed on M5 and M6.
FLOW_ROUTED_PICTURE ?= runs/flow_counter_routed.png

.PHONY: picture-routed
picture-routed: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(dir $(FLOW_ROUTED_PICTURE))
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(FLOW_ROUTED_PICTURE)) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  PICTURE_LAYERS="M5 M6" PICTURE_NETS="Clock" \
	  openroad -gui -no_init $(FLOW_PROJECT)/scripts/layout_picture.tcl > $(FLOW_WORK)/picture_routed.log 2>&1 \
	  || { tail -5 $(FLOW_WORK)/picture_routed.log; exit 1; }
	convert $(FLOW_ROUTED_PICTURE) -resize 480x -colors 64 -strip PNG8:$(FLOW_ROUTED_PICTURE)
	test -s $(FLOW_ROUTED_PICTURE)

# LAYOUT AFTER PLACEMENT
# Placement keeps the thread count that CI runs it with, and the later stages take 8.
# The tree builder spends skew on setup unless its own limit bounds it, and the slew
# limit keeps clock pins under 60 ps at the typical corner. Its clock layer range misses
# the leaf nets, which the router's own hook puts on M5 and M6.
FLOW_ROUTE_THREADS ?= 8
FLOW_KEEP_LOGIC ?=
FLOW_LATE_MAKE = $(FLOW_MAKE) NUM_CORES=$(FLOW_ROUTE_THREADS) CTS_ARGS='-max_skew 50 -max_slew 60' \
	FLOW_KEEP_LOGIC=$(FLOW_KEEP_LOGIC) \
	FLOW_PROJECT_TOOLS=$(FLOW_PROJECT)/tools PRE_CTS_TCL=$(FLOW_PROJECT)/tools/pre_cts.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(FLOW_PROJECT)/tools/pre_global_route.tcl

# Each stage restarts when the stage before it or the content of its own hooks changes.
define flow_stage_hash
$(FLOW_WORK)/$(1).sha: flow-inputs
	mkdir -p $(FLOW_WORK)
	{ sha256sum $(2) | sed 's| $(FLOW_PROJECT)/| |'; echo "keep logic $(FLOW_KEEP_LOGIC)"; } > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_stage_hash,cts,$(addprefix $(FLOW_SCRIPT_DIR)/,pre_cts.tcl post_cts.tcl scan_reorder.tcl) \
  $(addprefix $(FLOW_PROJECT)/tools/,pre_cts.tcl repair.tcl)))
$(eval $(call flow_stage_hash,global_route,$(FLOW_SCRIPT_DIR)/pre_global_route.tcl \
  $(addprefix $(FLOW_PROJECT)/tools/,pre_global_route.tcl repair.tcl)))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/cts.sha
	$(FLOW_LATE_MAKE) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/global_route.sha
	$(FLOW_LATE_MAKE) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_LATE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_LATE_MAKE) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_LATE_MAKE) do-gds

.PHONY: cts global-route route
cts: $(FLOW_RESULTS)/4_cts.def
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds

# Skew and insertion of both trees in both functional modes, at the slow corner.
FLOW_CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: clock-check
clock-check: $(FLOW_RESULTS)/6_final.def
	for mode in func_high func_low; do \
	  $(FLOW_LATE_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/clock_check.tcl RUN_LOG_NAME_STEM=clock_check_$$mode \
	    CLOCK_CHECK_ODB=$(FLOW_CLOCK_ODB) CLOCK_CHECK_MODE=$$mode CLOCK_CHECK_SDC=$(FLOW_CONSTRAINT_DIR)/$$mode.sdc || exit 1; \
	done

# POST-ROUTE ECO
include $(FLOW_PROJECT)/tools/eco.mk
