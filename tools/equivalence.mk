EQ_DIR ?= build/eqcheck
EQ_FLOW_NETLIST ?= build/flow/results/asap7/flow_counter/base/3_place.v
EQ_NETLIST ?= $(firstword $(wildcard $(EQ_FLOW_NETLIST)) $(SYNTH_DIR)/flow_counter.v)

empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(ASAP7_SS_LIBS))))

# The checker refuses inputs in its own folder and paths through a link, so it runs in the
# real folder with its inputs in in/. scan_out is tied low in the RTL and driven by the
# chains in layout, so it is taken off both sides.
.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_DIR)/flow_counter.v tools/eqcheck.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in

	gatesyn ref --top flow_counter $(addprefix --lib ,$(ASAP7_SS_LIBS)) -G NUM_BANKS=$(NUM_BANKS) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt \
	  -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference.log; exit 1; }

	perl -0pe 's/(module\s+flow_counter\s*\([^)]*?)(?:\bscan_out\s*,\s*|,\s*scan_out(?=\s*\)))/$$1/s or die "no scan_out in the port list\n";' \
	  -e 's/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/ or die "no scan_out output\n";' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v

	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml

	dir=$$(realpath $(EQ_DIR)) && cd $$dir && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict|error' $$dir/run.log | tail -5; \
	  echo "eqcheck: $(EQ_NETLIST) exit $$status"; exit $$status
