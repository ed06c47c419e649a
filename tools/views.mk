VIEWS_DIR ?= build/views
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_THREADS ?= 2
VIEWS_COMMITTED ?= views
VIEWS_SWITCHOVER_RECORD ?= runs/switchover_record.txt
VIEWS_CONSTRAINT_DIR ?= constraints
VIEWS_NOTCH_PROBE ?= 118.000 129.000 119.000 130.000
VIEWS_WORK = $(VIEWS_DIR)/work

VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func_high func_low scan_shift
VIEWS_TIMING_MODES := func_high func_low
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def

# KIT FILES
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_RC_RULES := $(VIEWS_PLATFORM)/rcx_patterns.rules
views_libs = $(foreach vt,LVT RVT SLVT, \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(abspath $(FLOW_MACRO_LIB))

# Each step runs in a session of its own, and its log's tail is shown when it stops.
views_step = $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) scripts/views/$(1).tcl \
  > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
views_note = Written by make views ($(1)) from the routed database; do not edit.

VIEWS_LIBERTY = $(foreach mode,$(VIEWS_TIMING_MODES),$(foreach corner,$(VIEWS_CORNERS), \
  $(VIEWS_DIR)/flow_counter_$(mode)_$(corner).lib))
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/flow_counter_$(mode).sdc)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/flow_counter_$(corner).spef)
VIEWS_ALL = $(VIEWS_DIR)/flow_counter.gds $(VIEWS_DIR)/flow_counter.lef \
  $(VIEWS_DIR)/flow_counter.v $(VIEWS_DIR)/flow_counter_physical.v \
  $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_DIR)/flow_counter_pins.csv \
  $(VIEWS_DIR)/flow_counter_scan_chains.txt $(VIEWS_DIR)/switchover_record.txt

.PHONY: views
views: $(VIEWS_DEF) $(VIEWS_RESULTS)/6_final.gds $(FLOW_MACRO_LIB)
	rm -rf $(VIEWS_WORK) $(VIEWS_ALL) $(VIEWS_DIR)/manifest.txt
	mkdir -p $(VIEWS_WORK)
	test -s $(VIEWS_ODB)

	# GDS, SCAN DESCRIPTION, SWITCHOVER RECORD
	$(or $(PYTHON_EXE),python3) scripts/views/gds_copy.py $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/flow_counter.gds
	cp $(VIEWS_RESULTS)/scan_chains.txt $(VIEWS_DIR)/flow_counter_scan_chains.txt
	cp $(VIEWS_SWITCHOVER_RECORD) $(VIEWS_DIR)/switchover_record.txt

	# NETLISTS
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_DIR)/flow_counter.v \
	  VIEWS_PHYSICAL_NETLIST=$(VIEWS_DIR)/flow_counter_physical.v $(call views_step,netlists,netlists)

	# PARASITICS
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$$corner VIEWS_RC_RULES=$(VIEWS_RC_RULES) \
	    VIEWS_SPEF=$(VIEWS_DIR)/flow_counter_$$corner.spef $(call views_step,extract,extract_$$corner); \
	done

	# CONSTRAINTS
	# Two warnings are expected with all corners loaded. The shared macro view is read once
	# for each corner (STA-1140). The kit's FF file of the RVT simple cells is a later
	# release, whose XOR2 and XNOR2 carry an A to Y arc more than the SS file (STA-1122).
	# Only clock arrivals choose the reference registers, and the trees hold no such gate.
	$(foreach corner,$(VIEWS_CORNERS),printf '%s\n' $(call views_libs,$(corner)) > $(VIEWS_WORK)/libraries_$(corner).txt;)
	for mode in $(VIEWS_MODES); do \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODE_SDC=$(VIEWS_CONSTRAINT_DIR)/$$mode.sdc \
	    VIEWS_LIBS_PATTERN=$(VIEWS_WORK)/libraries_@CORNER@.txt VIEWS_SPEF_PATTERN=$(VIEWS_DIR)/flow_counter_@CORNER@.spef \
	    VIEWS_SDC=$(VIEWS_DIR)/flow_counter_$$mode.sdc $(call views_step,constraints,constraints_$$mode); \
	  ! grep -E '^\[(WARNING|ERROR)' $(VIEWS_WORK)/constraints_$$mode.log \
	    | grep -v -E 'STA-1140.*fakeregfile_128x64|STA-1122.*SIMPLE_RVT_FF.*/X(N)?OR2x[12]_' || exit 1; \
	done
	python3 scripts/views/stamp.py --generator "$(call views_note,scripts/views/constraints.tcl)" $(VIEWS_SDC)

	# TIMING MODELS
	# The driving cell is left out, because the model would count it into every arc. The
	# router leaves exceptions with -to out of a model (LPN-0006), and only the crossing
	# and clock-switch bounds inside the block have them.
	for mode in $(VIEWS_TIMING_MODES); do \
	  sed '/^set_driving_cell/d' $(VIEWS_DIR)/flow_counter_$$mode.sdc > $(VIEWS_WORK)/$$mode.undriven.sdc; \
	  ! grep -q set_driving_cell $(VIEWS_WORK)/$$mode.undriven.sdc || exit 1; \
	done
	for mode in $(VIEWS_TIMING_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS_FILE=$(VIEWS_WORK)/libraries_$$corner.txt \
	      VIEWS_SPEF=$(VIEWS_DIR)/flow_counter_$$corner.spef VIEWS_SDC=$(VIEWS_WORK)/$$mode.undriven.sdc \
	      VIEWS_LIBRARY=flow_counter_$${mode}_$$corner VIEWS_LIBERTY=$(VIEWS_DIR)/flow_counter_$${mode}_$$corner.lib \
	      $(call views_step,timing_model,timing_$${mode}_$$corner); \
	    ! grep -E '^\[(WARNING|ERROR)' $(VIEWS_WORK)/timing_$${mode}_$$corner.log | grep -v 'LPN-0006' || exit 1; \
	  done; \
	done
	python3 scripts/views/stamp.py --generator "$(call views_note,scripts/views/timing_model.tcl)" $(VIEWS_LIBERTY)
	python3 scripts/views/check_liberty.py --def $(VIEWS_DEF) --clock clk_hi --clock clk_dma \
	  $(filter %_func_high_SS.lib %_func_high_TT.lib %_func_high_FF.lib,$(VIEWS_LIBERTY))
	python3 scripts/views/check_liberty.py --def $(VIEWS_DEF) --clock clk_lo --clock clk_dma \
	  $(filter %_func_low_SS.lib %_func_low_TT.lib %_func_low_FF.lib,$(VIEWS_LIBERTY))

	# ABSTRACT
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_RAW_LEF=$(VIEWS_WORK)/abstract.lef $(call views_step,abstract,abstract)
	python3 scripts/views/lef_outline.py --def $(VIEWS_DEF) --raw $(VIEWS_WORK)/abstract.lef \
	  --generator "$(call views_note,scripts/views/lef_outline.py)" --out $(VIEWS_DIR)/flow_counter.lef
	python3 scripts/views/check_abstract.py --def $(VIEWS_DEF) --lef $(VIEWS_DIR)/flow_counter.lef

	# The check must refuse an abstract with an obstruction in the notch.
	sed 's/^    LAYER OVERLAP ;/    LAYER M3 ;\n      RECT $(VIEWS_NOTCH_PROBE) ;\n&/' \
	  $(VIEWS_DIR)/flow_counter.lef > $(VIEWS_WORK)/notch_obstructed.lef
	! python3 scripts/views/check_abstract.py --def $(VIEWS_DEF) --lef $(VIEWS_WORK)/notch_obstructed.lef \
	  > $(VIEWS_WORK)/notch_obstructed.log
	grep -q 'OBS on M3 reaches into the notch' $(VIEWS_WORK)/notch_obstructed.log

	# ABSTRACT IN A READER
	# The kit's technology LEF has its OVERLAP layer commented out, so the reader gets a copy
	# with the layer, and reads the stock one as well to show that the metal still counts.
	sed 's/^#\(LAYER OVERLAP\)/\1/; s/^#\(  TYPE OVERLAP ;\)/\1/; s/^#\(END OVERLAP\)/\1/' $(VIEWS_TECH_LEF) \
	  > $(VIEWS_WORK)/tech_overlap.lef
	grep -q '^  TYPE OVERLAP ;' $(VIEWS_WORK)/tech_overlap.lef
	VIEWS_TECH_LEF=$(VIEWS_WORK)/tech_overlap.lef VIEWS_LEF=$(VIEWS_DIR)/flow_counter.lef \
	  VIEWS_PINS=$$(awk '/^PINS/ {print $$2; exit}' $(VIEWS_DEF)) VIEWS_OBS_LAYERS="M1 M2 M3 M4 M5 M6 M7 OVERLAP" \
	  openroad -exit -no_init -threads 1 scripts/views/read_abstract.tcl > $(VIEWS_WORK)/reader.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/reader.log; exit 1; }
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_DIR)/flow_counter.lef \
	  VIEWS_PINS=$$(awk '/^PINS/ {print $$2; exit}' $(VIEWS_DEF)) VIEWS_OBS_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	  openroad -exit -no_init -threads 1 scripts/views/read_abstract.tcl > $(VIEWS_WORK)/reader_stock.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/reader_stock.log; exit 1; }
	grep -E '^(macro|pins|supply|obs) ' $(VIEWS_WORK)/reader.log

	# NOTCH IN THE GDS
	# DIEAREA (235/0) and the placement blockage that the stream-out writes (31/0) mark areas
	# only. Half a row is what the floorplan leaves to the rails of the row under the notch.
	python3 scripts/views/notch_gds.py --def $(VIEWS_DEF) --gds $(VIEWS_DIR)/flow_counter.gds \
	  --marker 235/0 --marker 31/0 --max-depth 0.135 > $(VIEWS_WORK)/notch_gds.log \
	  || { cat $(VIEWS_WORK)/notch_gds.log; exit 1; }
	tail -1 $(VIEWS_WORK)/notch_gds.log

	# PIN ORDER
	python3 scripts/views/pin_order.py --def $(VIEWS_DEF) \
	  $(foreach mode,$(VIEWS_MODES),--sdc $(mode)=$(VIEWS_DIR)/flow_counter_$(mode).sdc) \
	  --generator "$(call views_note,scripts/views/pin_order.py)" --out $(VIEWS_DIR)/flow_counter_pins.csv

	# ROUTING AT A TEST TOP
	# One top for each orientation. Three ports of each side that has pins are wired to the
	# edge of the top that the side faces, the notch ones across the notch, and a buffer in
	# the notch drives one more notch port. The buffer keeps the half row (0.135 um) off the
	# L that the block's rails may reach into the notch.
	for orientation in R0 MX MY R180; do \
	  python3 scripts/views/top_probe.py --def $(VIEWS_DEF) --pins $(VIEWS_DIR)/flow_counter_pins.csv \
	    --tracks $(VIEWS_PLATFORM)/openRoad/make_tracks.tcl --cell-lef $(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --orientation $$orientation --out $(VIEWS_WORK)/probe_top_$$orientation.def > $(VIEWS_WORK)/probe_top_$$orientation.txt \
	    || { cat $(VIEWS_WORK)/probe_top_$$orientation.txt; exit 1; }; \
	  VIEWS_TECH_LEF=$(VIEWS_WORK)/tech_overlap.lef VIEWS_LEF=$(VIEWS_DIR)/flow_counter.lef \
	    VIEWS_CELL_LEF=$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef VIEWS_TRACKS=$(VIEWS_PLATFORM)/openRoad/make_tracks.tcl \
	    VIEWS_TOP_DEF=$(VIEWS_WORK)/probe_top_$$orientation.def VIEWS_ORIENTATION=$$orientation VIEWS_TOP_HALO=0.135 \
	    VIEWS_TOP_DRC=$(VIEWS_WORK)/probe_top_$${orientation}_drc.rpt VIEWS_ROUTED_DEF=$(VIEWS_WORK)/probe_top_$${orientation}_routed.def \
	    $(call views_step,top_route,probe_top_$$orientation); \
	  python3 scripts/views/top_wiring.py --def $(VIEWS_WORK)/probe_top_$${orientation}_routed.def \
	    --tech-lef $(VIEWS_WORK)/tech_overlap.lef --lef $(VIEWS_DIR)/flow_counter.lef \
	    --lef $(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef --label $$orientation \
	    > $(VIEWS_WORK)/probe_top_$${orientation}_wiring.log || { cat $(VIEWS_WORK)/probe_top_$${orientation}_wiring.log; exit 1; }; \
	done
	grep -h -E '^top_(route|wiring):' $(foreach orientation,R0 MX MY R180, \
	  $(VIEWS_WORK)/probe_top_$(orientation).log $(VIEWS_WORK)/probe_top_$(orientation)_wiring.log)

	# The session must refuse a notch cell moved onto the L, before it routes.
	python3 scripts/views/top_probe.py --def $(VIEWS_DEF) --pins $(VIEWS_DIR)/flow_counter_pins.csv \
	  --tracks $(VIEWS_PLATFORM)/openRoad/make_tracks.tcl --cell-lef $(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --orientation MX --cell-at -2 4 --out $(VIEWS_WORK)/cell_on_l.def > /dev/null
	! ( VIEWS_TECH_LEF=$(VIEWS_WORK)/tech_overlap.lef VIEWS_LEF=$(VIEWS_DIR)/flow_counter.lef \
	    VIEWS_CELL_LEF=$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef VIEWS_TRACKS=$(VIEWS_PLATFORM)/openRoad/make_tracks.tcl \
	    VIEWS_TOP_DEF=$(VIEWS_WORK)/cell_on_l.def VIEWS_ORIENTATION=MX VIEWS_TOP_HALO=0.135 \
	    VIEWS_TOP_DRC=$(VIEWS_WORK)/cell_on_l_drc.rpt VIEWS_ROUTED_DEF=$(VIEWS_WORK)/cell_on_l_routed.def \
	    $(call views_step,top_route,cell_on_l) ) > /dev/null
	grep -q "overlaps the block's OVERLAP shape" $(VIEWS_WORK)/cell_on_l.log
	! test -e $(VIEWS_WORK)/cell_on_l_routed.def

	# The wiring check must find the open that a block pin moved by one M4 track leaves.
	awk '/^  PIN match_data\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; $$0 = "        " $$0; pin = 0 } \
	  { print }' $(VIEWS_DIR)/flow_counter.lef > $(VIEWS_WORK)/pin_moved.lef
	! cmp -s $(VIEWS_DIR)/flow_counter.lef $(VIEWS_WORK)/pin_moved.lef
	! python3 scripts/views/top_wiring.py --def $(VIEWS_WORK)/probe_top_R0_routed.def \
	  --tech-lef $(VIEWS_WORK)/tech_overlap.lef --lef $(VIEWS_WORK)/pin_moved.lef \
	  --lef $(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef --label pin_moved > $(VIEWS_WORK)/pin_moved.log
	grep -q 'net_match_data\[0\] is open' $(VIEWS_WORK)/pin_moved.log

	# MANIFEST
	python3 scripts/views/manifest.py --source $(VIEWS_ODB) \
	  --generator "$(call views_note,scripts/views/manifest.py)" --out $(VIEWS_DIR)/manifest.txt $(VIEWS_ALL)

	# The committed pin order must be the one just built.
	diff $(VIEWS_COMMITTED)/flow_counter_pins.csv $(VIEWS_DIR)/flow_counter_pins.csv
