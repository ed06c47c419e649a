FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_NETLIST ?= $(FLOW_PROJECT)/build/synth/flow_counter.v
FLOW_SDC ?= $(FLOW_PROJECT)/constraints/flow.sdc
FLOW_THREADS ?= 4
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/flow_counter/base
FLOW_SCRIPTS = $(wildcard $(FLOW_PROJECT)/flow/*.tcl) $(FLOW_PROJECT)/flow/config.mk
LAYPNR ?= $(shell command -v laypnr)

# The netlist and SDC are copied in as the synthesis results of the stock flow, and -o keeps
# it from running Yosys on them.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: place floorplan-check

# A new netlist, SDC or flow script restarts the flow at the floorplan.
$(FLOW_WORK)/inputs.stamp: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SCRIPTS)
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

place: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def

FLOW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS = $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_LEF_DIR)/fakeregfile_128x64.lef

floorplan-check: place
	python3 $(FLOW_PROJECT)/scripts/check_floorplan.py --config $(FLOW_PROJECT)/flow/config.mk \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/3_place.def \
		$(addprefix --lef ,$(FLOW_LEFS))
