# POST-ROUTE ECO
# The margins are the script's own unless these are given, in ps. A configuration whose
# layout a later ECO changes names the script that sets what that ECO will take.
FLOW_ECO_SETUP_MARGIN ?=
FLOW_ECO_HOLD_MARGIN ?=
FLOW_ECO_PLANNED_CHANGE ?=
FLOW_ECO_SCRIPT = $(FLOW_SCRIPT_DIR)/eco.tcl
FLOW_ECO_ROUTED = $(FLOW_RESULTS)/5_route_pre_eco.odb
FLOW_ECO_RESULT = $(FLOW_RESULTS)/5_4_eco.odb

# The ECO restarts on a change of its script or of the margins given.
$(FLOW_WORK)/eco.sha: flow-inputs
	mkdir -p $(FLOW_WORK)
	{ sha256sum $(FLOW_ECO_SCRIPT) $(addprefix $(FLOW_PROJECT)/tools/,eco_session.tcl repair.tcl) $(FLOW_ECO_PLANNED_CHANGE) \
	    | sed 's| $(FLOW_PROJECT)/| |'; \
	  echo "margins $(FLOW_ECO_SETUP_MARGIN) $(FLOW_ECO_HOLD_MARGIN)"; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The finishing stage reads 5_route.odb, so the ECO result replaces it, and the router's
# database is kept as 5_route_pre_eco.odb. 5_route.odb is taken as the router's only where
# it differs from the last ECO result, so that a change of the script alone starts again
# from the kept copy. A failed ECO leaves its database as 5_4_eco_trial.odb.
$(FLOW_WORK)/eco.stamp: $(FLOW_RESULTS)/5_route.odb $(FLOW_WORK)/eco.sha
	cmp -s $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO_RESULT) || cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO_ROUTED)
	rm -f $(FLOW_RESULTS)/5_4_eco_trial.odb
	$(FLOW_LATE_MAKE) run RUN_SCRIPT=$(FLOW_PROJECT)/tools/eco_session.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(FLOW_ECO_ROUTED) ECO_OUTPUT=$(FLOW_RESULTS)/5_4_eco_trial.odb \
	  ECO_SETUP_MARGIN=$(FLOW_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) \
	  ECO_PLANNED_CHANGE=$(FLOW_ECO_PLANNED_CHANGE)
	mv $(FLOW_RESULTS)/5_4_eco_trial.odb $(FLOW_ECO_RESULT)
	cp $(FLOW_ECO_RESULT) $(FLOW_RESULTS)/5_route.odb
	touch $@

$(FLOW_RESULTS)/6_final.def: $(FLOW_WORK)/eco.stamp
