NUM_BANKS ?= 10
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/flow.sdc
SYNTH_CONSTRAINTS ?= $(sort $(wildcard constraints/*.sdc))
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: synth
synth: $(SYNTH_DIR)/flow_counter.v

# A checkout dates every file anew while build/ is kept, so synthesis is redone on a change
# of its inputs' content or of the bank count. inputs.sha is rewritten only when it differs.
.PHONY: synth-inputs
synth-inputs:

$(SYNTH_DIR)/inputs.sha: synth-inputs
	mkdir -p $(SYNTH_DIR)
	{ echo "NUM_BANKS $(NUM_BANKS) $(SYNTH_SDC)"; \
	  sha256sum tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_CONSTRAINTS); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/flow_counter.v: $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(NUM_BANKS) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep 'SDC-002' $(SYNTH_DIR)/synth.log
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
