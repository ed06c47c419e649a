# KNOWN RISKS
# The bank paths, the accumulate loop and both clock trees on the routed layout, one session
# for each mode and corner, against the sign-off extraction. OpenROAD runs the script,
# because laypnr's slacks on the same paths differed from sign-off's by up to 13 ps, where
# OpenROAD's agree to 0.1 ps. The two modes of a corner run side by side on one thread each.
RISKS_DIR ?= build/known_risks
RISKS_LAYOUT ?= $(FLOW_RESULTS)/6_final.def
RISKS_LEFS ?= $(FLOW_LEFS)
RISKS_SPEF_DIR ?= build/signoff/flow_counter/parasitics
RISKS_SIGNOFF_TIMING ?= build/signoff/flow_counter/timing
RISKS_MACRO_LIB ?= build/views/fakeregfile_128x64.lib
RISKS_BANKS ?= $(NUM_BANKS)
RISKS_CONSTRAINT_DIR ?= constraints
RISKS_MODES := func_high func_low
RISKS_CORNERS := SS TT FF
RISKS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The macro's view comes last, so that the kit's libraries set the units.
risks_libs = $(foreach vt,LVT RVT SLVT, \
  $(RISKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(RISKS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(RISKS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(RISKS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(RISKS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(abspath $(RISKS_MACRO_LIB))

.PHONY: known-risks
known-risks: $(RISKS_MACRO_LIB)
	mkdir -p $(RISKS_DIR)
	rm -f $(RISKS_DIR)/*.tsv $(RISKS_DIR)/*.log $(RISKS_DIR)/*.status $(RISKS_DIR)/known_risks.txt \
	  $(RISKS_DIR)/known_risks_tables.rst

	for corner in $(RISKS_CORNERS); do \
	  for mode in $(RISKS_MODES); do \
	    run=$(abspath $(RISKS_DIR))/$${mode}_$$corner; \
	    { RISKS_LAYOUT=$(abspath $(RISKS_LAYOUT)) RISKS_LEFS="$(RISKS_LEFS)" \
	      RISKS_SPEF=$(abspath $(RISKS_SPEF_DIR))/$$corner.spef \
	      RISKS_LIBS="$(strip $(call risks_libs,$${corner}))" RISKS_SDC=$(abspath $(RISKS_CONSTRAINT_DIR))/$$mode.sdc \
	      RISKS_MODE=$$mode RISKS_CORNER=$$corner RISKS_BANKS=$(RISKS_BANKS) RISKS_OUT=$$run.tsv \
	      openroad -threads 1 -no_init -no_splash -exit scripts/known_risks.tcl > $$run.log 2>&1; \
	      echo $$? > $$run.status; } & \
	  done; \
	  wait; \
	done

	status=0; \
	for mode in $(RISKS_MODES); do \
	  for corner in $(RISKS_CORNERS); do \
	    run=$(RISKS_DIR)/$${mode}_$$corner; \
	    [ "$$(cat $$run.status)" = 0 ] || { echo "$$run:"; tail -5 $$run.log; status=1; }; \
	  done; \
	done; \
	exit $$status

	python3 scripts/known_risks.py --runs $(RISKS_DIR) --modes $(RISKS_MODES) --corners $(RISKS_CORNERS) \
	  --banks $(RISKS_BANKS) --layout $(RISKS_LAYOUT) --spef-dir $(RISKS_SPEF_DIR) \
	  $(if $(RISKS_SIGNOFF_TIMING),--signoff $(RISKS_SIGNOFF_TIMING)) \
	  --report $(RISKS_DIR)/known_risks.txt --tables $(RISKS_DIR)/known_risks_tables.rst
