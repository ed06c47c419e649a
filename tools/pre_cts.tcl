source $::env(FLOW_PROJECT_TOOLS)/repair.tcl
source $::env(FLOW_DIR)/pre_cts.tcl
