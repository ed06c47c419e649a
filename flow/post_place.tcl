source $::env(FLOW_DIR)/checks.tcl
global_connect
check_macros
check_supplies
check_constrained
