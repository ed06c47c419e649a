source $::env(ECO_DIR)/load.tcl
source $::env(ECO_CONES)

# The edits stand inside one incremental global route, which plans every net that they
# create or change. The cells stage is saved on its own as well.
global_route -start_incremental
source $::env(ECO_DIR)/cells.tcl
source $::env(ECO_DIR)/place.tcl
global_route -end_incremental

output_list cells $added
output_list removed $removed
output_list nets $touched
write_db $::env(ECO_OUTPUT)
